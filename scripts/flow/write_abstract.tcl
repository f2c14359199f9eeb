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
# supplies.
read_kit_libs $corner
if {$eco} {
  set clk_period 1000
}
set_wire_parasitics
if {[file tail $source_stage] in {6_final.odb 7_eco.odb}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
read_constraints func
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_$corner [build_path $view_dir/${level}_$corner.lib]
