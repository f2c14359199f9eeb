source flow/hru/setup.tcl
load_stage 2_pdn.odb
read_kit_libs
read_sdc constraints/hru.func.sdc
set_wire_parasitics
set_flow_dont_use

# The scan inputs are tied low until the chains are stitched after global
# placement, and that net is removed then, so it gets no buffer tree.
set_dont_touch [get_nets scan_tie_low]

# global placement
# Port buffers go in first so that the placer sees the cells that will drive
# and load the pins.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left 1 -pad_right 1

# scan chains, by location
source scripts/flow/scan_stitch.tcl
estimate_parasitics -placement

# Scan enable and test mode are constants in normal operation, so repair
# would leave their nets alone. They are freed for repair_design alone,
# which buffers their trees for the shift mode, and held again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc constraints/hru.func.sdc
report_timing_summary [report_path global_place_timing.txt]

# CI stops here, with the cells legalized so that rows and keep-outs can be
# checked
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  detailed_placement
  save_stage 3_global_place.odb
  exit
}

# detailed placement and repair
# Paths are repaired against the second stepping's 1,000 ps, because its ECO
# may not change the function. Against 1,040 ps the scaling multipliers were
# left 73 ps short of 1,000.
detailed_placement
optimize_mirroring
set clk_period 1000
read_sdc constraints/hru.func.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

set clk_period 1040
read_sdc constraints/hru.func.sdc
estimate_parasitics -placement
report_timing_summary [report_path place_timing.txt]
report_cells [report_path place_cells.txt]

# the second stepping's clock
set clk_period 1000
read_sdc constraints/hru.func.sdc
estimate_parasitics -placement
report_timing_summary [report_path place_timing_1000.txt]

save_stage 3_place.odb
