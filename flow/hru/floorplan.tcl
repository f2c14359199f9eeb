source flow/hru/setup.tcl
load_stage 1_scan.odb
set block [ord::get_db_block]

set row_height 0.27
set site_width 0.054
set track_period 2.16
set macro_halo 2.0
set margin_x 0.432
set margin_south 2.16
set margin_north 0.54

# lanes
# The four lanes stand in a row along the south edge, in R0, with gaps that
# are narrower than two halos so that they hold no rows.
set lanes {}
foreach index {0 1 2 3} {
  set lane [find_instances u_lane$index]
  if {[llength $lane] != 1} {
    error "no lane u_lane$index"
  }
  lappend lanes $lane
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_gap 1.728

# mask SRAMs
set sram_width 16.72
set sram_height 42.0
set sram_pitch [expr {ceil($sram_height / $track_period) * $track_period}]
set masks [find_instances {u_mask_store.gen_slot\[*\].u_sram.u_macro}]
if {[llength $masks] != 4 || [llength [macro_instances]] != 8} {
  error "expected 4 mask SRAMs and 4 lanes, found [llength $masks] and [llength $lanes]"
}

# area
# The top's own cells are grown for the clock tree, timing repair, hold
# cells and the ring chain's delay chains, which come later. In run T24 they
# grew from 44.6% of the free area in the scan netlist to 49.7% in the
# closed database, a factor of 1.115, and that factor sizes the band.
set growth 1.115
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set fraction [expr {$utilization_target / 100.0}]
set free_area [expr {$cell_area * $growth / $fraction}]

# outline
# The west column holds the mask SRAMs beside lane 0, with a logic strip
# between them and the lane for the mask store's SRAM registers and their
# hold cells. The SRAMs' read data cross the strip and the SRAMs on M5 and
# M7 to the ingress, so the strip is sized for those cells alone. The ring
# node and the reset synchronizers lie above the SRAMs, beside the west
# pins. The band above the lanes then takes the depth that gives the free
# area (core less lanes and SRAMs) its share at the target utilization,
# and at least 12 um, rounded up to whole track periods. One period less
# (18.9 um, 47.3% of the free area in the scan netlist) left no room in the strip
# beside the SRAMs: global routing in the shift stage gave a net of 60 um
# 138 fF of wire and slews up to 5.9 ns there (run T25).
set strip_width 10.0
set column_width [expr {ceil(($sram_width + $macro_halo + $strip_width) / 0.432) * 0.432}]
set lanes_width [expr {4 * $lane_width + 3 * $lane_gap}]
set core_width [expr {$column_width + $lanes_width}]
set blocked_area [expr {4 * $lane_width * $lane_height + 4 * $sram_width * $sram_height}]
set core_height [expr {max($lane_height + 12.0 + $macro_halo, ($free_area + $blocked_area) / $core_width)}]
set core_height [expr {ceil($core_height / $track_period) * $track_period}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + $margin_south + $margin_north}]
puts [format "outline %.3f x %.3f um (%.2f:1), band %.1f um, west column %.1f um" \
  $width $height [expr {$width / $height}] [expr {$core_height - $lane_height}] $column_width]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_south [expr {$width - $margin_x}] [expr {$height - $margin_north}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set x [expr {$margin_x + $column_width}]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $margin_south] -orientation R0
  $lane setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $lane_gap}]
}

# The mask SRAMs are mirrored so that their pins face east into the strip,
# slot 0 at the top.
foreach inst $masks {
  regexp {gen_slot\[(\d+)\]} [plain_name $inst] -> slot
  set y [expr {$margin_south + (3 - $slot) * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# pins
# The north edge carries the streams in the staging buffer's order, input,
# header and output, each bus from bit 0 at the west. The input group lies
# over the ingress at the west and the output group over the egress at the
# east. The west edge carries the ring, clocks, resets and scan, above the
# SRAM column, beside the ring node and the band where the lanes' scan
# ports are. Spread along the whole edge, they drew the ring node and its
# delay chains to the column's foot (run T9).
set north_ports [ports_in_order {
  in_valid in_ready in_data in_first in_last in_hdr
  out_valid out_ready out_data out_addr out_last
}]
set west_ports [ports_in_order {
  clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
  scan_en test_mode scan_in scan_out
}]
set all_ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend all_ports [$term getName]
  }
}
if {[llength $all_ports] != [llength $north_ports] + [llength $west_ports]} {
  error "the pin lists name [expr {[llength $north_ports] + [llength $west_ports]}] of [llength $all_ports] ports"
}
suppress_message PPL 70
place_pins_in_order $north_ports north $pin_layer_vertical 2.0 [expr {$width - 2.0}]
set column_top [expr {$margin_south + 3 * $sram_pitch + $sram_height + $macro_halo}]
place_pins_in_order [lreverse $west_ports] west $pin_layer_horizontal $column_top [expr {$height - 2.0}]

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
suppress_message TAP 4
suppress_message TAP 5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

lassign [utilization] cell_area free_area percent
puts [format "scan netlist utilization %.1f%% (target %.1f%% after growth)" $percent $utilization_target]

save_stage 2_floorplan.odb
