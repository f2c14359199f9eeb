source flow/hru/setup.tcl
load_stage 2_pdn.odb
read_kit_libs
read_sdc constraints/hru.func.sdc
set_wire_parasitics
set_flow_dont_use

# The scan inputs are tied low until the chains are stitched after global
# placement, and that net is removed then, so it gets no buffer tree.
set_dont_touch [get_nets scan_tie_low]

# The global hold's net is kept from the placer's repair until each lane's
# hold pin has the buffer of its own put in below. With the four-stage
# scaling pipeline the placer's repair split that net, and lane 3's pin
# was left with no buffer beside it.
set_dont_touch [get_nets hold]

# global placement
# Port buffers go in first so that the placer sees the cells that will drive
# and load the pins.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left 1 -pad_right 1

# ring node
# The ring node lies above the SRAM column, beside the west pins. Left to
# the placer, 98 of the ring clock's 112 registers stood in the strip
# beside the column's top SRAM (run T30), and the delay cells that the
# ring clock's 300 ps of hold uncertainty puts on every ring path and scan
# hop followed them: 1,370 of the strip's 1,650 HB4 cells at global route,
# 674 of them on the scan hops. The strip's half by the SRAM pins ended
# 90 to 100% full, and its corner under the band was too crowded for the
# routed ECO. The registers below the column's top are moved above it,
# spread over the area between the column's top and the north edge as they
# lay, and held there while global placement runs again from the placed
# state. Moved as a block of their own height, they drew their delay cells
# into the area's lowest 25 um, 80 to 96% full at global route (run P2), so
# the second placement also keeps one row in eight of the area free, about
# the delay cells' share, and the rows are given back before legalization.
set block [ord::get_db_block]
# the SRAMs' keep-out of 2 um, and the strip's east edge at lane 0
set column_top 0
foreach inst [find_instances {u_mask_store.gen_slot\[*\].u_sram.u_macro}] {
  set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
}
set column_top [expr {$column_top + [ord::microns_to_dbu 2.0]}]
set column_east [[[lindex [find_instances u_lane0] 0] getBBox] xMin]
set core [$block getCoreArea]
set ring_low {}
foreach cell [all_registers -clock ring_clk] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  if {$y < $column_top && $x < $column_east} {
    lappend ring_low $inst
  }
}
if {[llength $ring_low]} {
  set xs [lmap inst $ring_low {lindex [$inst getLocation] 0}]
  set ys [lmap inst $ring_low {lindex [$inst getLocation] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set margin [ord::microns_to_dbu 1.0]
  set west [expr {[$core xMin] + $margin}]
  set east [expr {$column_east - 2 * $margin}]
  set south [expr {$column_top + $margin}]
  set north [expr {[$core yMax] - 2 * $margin}]
  foreach inst $ring_low {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$west + round(double($x - $x_low) / $x_span * ($east - $west))}] \
      [expr {$south + round(double($y - $y_low) / $y_span * ($north - $south))}]
    $inst setPlacementStatus FIRM
  }
  set row_height [ord::microns_to_dbu 0.27]
  set reserved {}
  for {set y [expr {$column_top + 4 * $row_height}]} {$y + $row_height <= [$core yMax]} {incr y [expr {8 * $row_height}]} {
    lappend reserved [odb::dbBlockage_create $block [$core xMin] $y $column_east [expr {$y + $row_height}]]
  }
  global_placement -skip_initial_place -timing_driven -routability_driven -density $placement_density \
    -pad_left 1 -pad_right 1
  foreach blockage $reserved {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $ring_low {
    $inst setPlacementStatus PLACED
  }
  puts "rows kept free above the SRAM column for the ring's delay cells: [llength $reserved]"
}
puts "ring node registers moved above the SRAM column: [llength $ring_low]"

# scan chains, by location
source scripts/flow/scan_stitch.tcl

# lane inputs on shared nets
# Each lane input whose net has another sink gets a buffer of its own beside
# the pin, so that the pin, and the wire inside the lane behind it, is
# driven as the lane's own constraints assume: by a buffer at the pin.
# Shared, one BUFx3 drove all four lanes' hold pins and the wires inside
# them, and in flat timing the global hold reached lane 3's clock gates
# 154 ps late (run T11). Counting the lanes on a net instead, as run T12
# did, gave only lane 2's hold pin a buffer of its own. The net from each
# buffer to its pin is kept from repair, so that repair may size the buffer
# but neither removes it nor buffers that wire. Kept as instances instead,
# the buffers stopped repair_design from buffering their input nets
# (RSZ-3006) and were left out of the supply connections (ODB-0383). The
# clock pins are left to the tree.
unset_dont_touch [get_nets hold]
set block [ord::get_db_block]
set lane_insts [find_instances {u_lane[0-3]}]
if {[llength $lane_insts] != 4} {
  error "expected 4 lanes, found [llength $lane_insts]"
}
set lane_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lane_buffers 0
foreach lane $lane_insts {
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sinks [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks < 2} continue
    # beside the pin, just outside the lane's edge that the pin lies on
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [ord::microns_to_dbu 1.5]
    set height [ord::microns_to_dbu 0.27]
    set width [ord::microns_to_dbu 1.0]
    set edges [list \
      [list [expr {$y - [$lane_box yMin]}] $x [expr {[$lane_box yMin] - $gap - $height}]] \
      [list [expr {[$lane_box yMax] - $y}] $x [expr {[$lane_box yMax] + $gap}]] \
      [list [expr {$x - [$lane_box xMin]}] [expr {[$lane_box xMin] - $gap - $width}] $y] \
      [list [expr {[$lane_box xMax] - $x}] [expr {[$lane_box xMax] + $gap}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance buffer_x buffer_y
    set name [string map {[ _ ] _} [plain_name $lane]_$pin_name]
    set buffer [odb::dbInst_create $block $lane_buffer_master lanebuf_$name]
    set lane_net [odb::dbNet_create $block lanenet_$name]
    $iterm disconnect
    $iterm connect $lane_net
    [$buffer findITerm Y] connect $lane_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    $lane_net setDoNotTouch 1
    incr lane_buffers
  }
}
puts "lane input buffers on shared nets: $lane_buffers"
foreach lane $lane_insts {
  if {[$block findInst lanebuf_[plain_name $lane]_hold] eq "NULL"} {
    error "[plain_name $lane]/hold has no buffer of its own"
  }
}
global_connect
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
