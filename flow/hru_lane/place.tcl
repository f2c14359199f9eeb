source flow/hru_lane/setup.tcl
load_stage 2_pdn.odb
read_kit_libs
read_sdc constraints/hru_lane.func.sdc
set_wire_parasitics
set_flow_dont_use

# The scan inputs are tied low until the chains are stitched after global
# placement, and that net is removed then, so it gets no buffer tree.
set_dont_touch [get_nets scan_tie_low]

# global placement
# Port buffers go in first so that the placer sees the cells that will drive
# and load the pins.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left 1 -pad_right 1

# port buffers at the pins
# The top times a lane pin from the view, whose input capacitance or output
# table stands for everything behind the pin. A wire inside the lane
# between the pin and its port buffer is lumped there, and its resistance
# shields part of the load, which the view cannot show: 3 um of signal
# wire (about 100 ohm) under a 10 fF load is already 1 ps. The placer left
# output drivers up to 31 um and the hold input's buffer 152 um from their
# pins (release 1.2), so each port buffer farther than that is moved beside
# its pin before legalization. Ports without a port buffer (the clock, the
# scan enable and the scan chains, stitched later) stay as they are.
set port_buffer_reach 3.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set buffer {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer_box [$buffer getBBox]
  set width [$buffer_box getDX]
  set height [$buffer_box getDY]
  set buffer_x [expr {[$buffer_box xMin] + $width / 2}]
  set buffer_y [expr {[$buffer_box yMin] + $height / 2}]
  set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
  if {[ord::dbu_to_microns $distance] <= $port_buffer_reach} continue
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "port buffers moved beside their pins: $moved"

# scan chains, by location
source scripts/flow/scan_stitch.tcl
estimate_parasitics -placement

# The scan enable is a constant in normal operation, so repair would leave
# its net alone. It is freed for repair_design alone, which buffers its
# tree for the shift mode, and held again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc constraints/hru_lane.func.sdc
report_timing_summary [report_path global_place_timing.txt]

# CI stops here, with the cells legalized so that rows and keep-outs can be
# checked
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  detailed_placement
  save_stage 3_global_place.odb
  exit
}

# detailed placement and repair
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_timing_summary [report_path place_timing.txt]
report_cells [report_path place_cells.txt]

# the second stepping's clock, for reference only
set clk_period 1000
read_sdc constraints/hru_lane.func.sdc
estimate_parasitics -placement
report_timing_summary [report_path place_timing_1000.txt]

save_stage 3_place.odb
