source flow/$::env(LEVEL)/setup.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set eco [expr {[file tail $source_stage] eq "7_eco.odb"}]
if {$eco && $level eq "hru"} {
  dict for {corner lib} $block_libs {
    dict set block_libs $corner build/hru_lane/eco/hru_lane_$corner.lib
  }
}
load_stage $source_stage

# abstract
# Every layer up to the level's top routing layer is blocked over the whole
# outline except at the pins, so the level above sees a solid block.
set corner $::env(ABSTRACT_CORNER)
set view_dir [file dirname $source_stage]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path $view_dir/$level.lef]
}

# timing views, one corner a session
# The views are written without the port drivers, which the level above
# supplies. set_drive 0 does not remove a driving cell, and a driver on the
# clock port would be counted into every arc of the view (about 22 ps at FF),
# so set_driving_cell is left out while the constraints are read.
read_kit_libs $corner
if {$eco} {
  set clk_period 1000
}
set_wire_parasitics
# A final database's extraction is read from the SPEF that its stage wrote.
# Extracted in this session, the wires never reached the timer: the lane's
# view then gave a clock tree path of 187 ps where the registers' mean with
# the extracted wires was 253 ps.
if {[file tail $source_stage] in {6_final.odb 7_eco.odb}} {
  read_spef [build_path [file rootname $source_stage].spef]
} else {
  estimate_parasitics -placement
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
write_timing_model -library_name ${level}_$corner [build_path $view_dir/${level}_$corner.lib]

# mean clock latency of the registers from the clock pin, at SS
# The level above aims the pin this much ahead of its own registers' mean
# arrival; the view's clock tree path is the latest register's.
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no scan registers to take the clock latency from"
  }
  set out [open [build_path $view_dir/${level}_clock.txt] w]
  puts $out [format "mean_register_latency_ps %.1f" [expr {$total / $count}]]
  puts $out "registers $count"
  close $out
}
