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

# output drivers at the pins
# The top times a lane output from the view's table at the load that it
# sees at the pin. A wire inside the lane between the driver and the pin
# shields part of that load, which the table cannot show: 3 um of signal
# wire (about 100 ohm) under a 10 fF load is already 1 ps. The placer left
# drivers up to 31 um from their pins (release 1.2), so each driver farther
# than that is moved beside its pin before legalization.
set output_driver_reach 3.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [get_ports -filter "direction==output"] {
  set net [$block findNet [get_full_name $port]]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "output [get_full_name $port] has no port buffer"
  }
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set driver_box [$driver getBBox]
  set width [$driver_box getDX]
  set height [$driver_box getDY]
  set driver_x [expr {[$driver_box xMin] + $width / 2}]
  set driver_y [expr {[$driver_box yMin] + $height / 2}]
  set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  if {[ord::dbu_to_microns $distance] <= $output_driver_reach} continue
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $driver setLocation $x $y
  incr moved
}
puts "output drivers moved beside their pins: $moved"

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
