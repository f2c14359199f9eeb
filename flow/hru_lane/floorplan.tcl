source flow/hru_lane/setup.tcl
load_stage 1_scan.odb
set block [ord::get_db_block]

# SRAM columns
# Each ping-pong set stands in one column of four banks, set A (g_set[0])
# at the west and set B at the east, flush with the core edges so that no
# short rows are left beside them. The columns face each other across the
# central strip.
set sram_width 16.72
set sram_height 42.0
set sram_halo 2.0
set sram_columns 2
set sram_rows 4
set row_height 0.27
set site_width 0.054
# rows and M4 tracks meet every 2.16 um, so SRAMs stacked at a multiple of it
# stay on the placement grid with their pins on track
set track_period 2.16

set banks [find_instances {u_buffer.g_set\[*\].g_bank\[*\].u_macro.u_macro}]
if {[llength $banks] != $sram_columns * $sram_rows || [llength [macro_instances]] != [llength $banks]} {
  error "expected [expr {$sram_columns * $sram_rows}] bank SRAMs, found [llength $banks]"
}

# area
# The area is taken from the scan netlist and grown for the taps, clock
# tree, timing repair and hold buffers, which come later. Run L6 went from
# 3,884 um2 of scan netlist to 4,094 um2 in its final database, taps
# included, so the growth is that ratio.
set growth 1.054
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set fraction [expr {$utilization_target / 100.0}]
set sram_area [expr {$sram_columns * $sram_rows * $sram_width * $sram_height}]
set core_area [expr {$cell_area * $growth / $fraction + $sram_area}]

# outline
# The width is chosen so that the top, four lanes and its west column wide
# and one lane and its band high, comes out at 1.2:1. That is the root of
# 4 w^2 + (c - r b) w - r a = 0 for the lane's core area a, the top's aspect
# r, west column c and band b. The height then follows from the area, and
# the north block takes what the SRAM columns leave. Sizes are rounded up to
# the M5 and site pitches (0.432 um) and to the row and M4 track period.
set top_aspect 1.2
set top_column 34.0
set top_band 16.0
set linear [expr {$top_column - $top_aspect * $top_band}]
set lane_width [expr {(-$linear + sqrt($linear * $linear + 16.0 * $top_aspect * $core_area)) / 8.0}]
set margin_x 0.432
set margin_south 2.16
set margin_north 0.54
set sram_pitch [expr {ceil($sram_height / $track_period) * $track_period}]
set column_height [expr {($sram_rows - 1) * $sram_pitch + $sram_height}]
set core_width [expr {ceil($lane_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / $track_period) * $track_period}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + $margin_south + $margin_north}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um (strip %.1f um, north block %.1f um)" \
  $width $height $core_width $core_height [expr {$core_width - $sram_columns * $sram_width}] \
  [expr {$core_height - $column_height}]]

# The core stands off the die edges so that the outer rails keep their vias.
# The south margin puts the first SRAM's pins on M4 tracks.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_south [expr {$width - $margin_x}] [expr {$height - $margin_north}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# Set A is mirrored so that its pins on the left edge face east into the
# strip. Bank 0 of each set is at the top of its column.
set column_x [list $margin_x [expr {$margin_x + floor(($core_width - $sram_width) / $site_width) * $site_width}]]
set column_orient {MY R0}
foreach inst $banks {
  regexp {g_set\[(\d+)\]\.g_bank\[(\d+)\]} [plain_name $inst] -> column bank
  set row [expr {$sram_rows - 1 - $bank}]
  set y [expr {$margin_south + $row * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

# pins
# Every signal pin is on the north edge, inputs from the ingress first, then
# clock and reset, the sums to the cross-lane butterfly, hold and scan.
set north_ports [ports_in_order {
  dist_valid dist_first dist_last dist_flush dist_discard dist_m dist_k dist_exp dist_data
  rst clk
  sum_valid sum_last sum_done sum_data
  hold scan_en scan_in scan_out
}]
set all_ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend all_ports [$term getName]
  }
}
if {[llength $all_ports] != [llength $north_ports]} {
  error "the pin list names [llength $north_ports] of [llength $all_ports] ports"
}
suppress_message PPL 70
place_pins_in_order $north_ports north $pin_layer_vertical 1.0 [expr {$width - 1.0}]

# rows and taps
# Rows are cut within the halo around each SRAM, which keeps their pin side
# free for routing. Taps follow the platform's 25 um spacing.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
suppress_message TAP 4
suppress_message TAP 5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

lassign [utilization] cell_area free_area percent
puts [format "scan netlist utilization %.1f%% (target %.1f%% after growth)" $percent $utilization_target]

save_stage 2_floorplan.odb
