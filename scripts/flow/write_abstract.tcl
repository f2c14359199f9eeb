source flow/hru_lane/setup.tcl
set source_stage $::env(ABSTRACT_SOURCE)
load_stage $source_stage

# abstract
# Every layer up to M6 is blocked over the whole outline except at the pins,
# so the top sees the lane as a solid block under its M7.
set corner $::env(ABSTRACT_CORNER)
set view_dir [file dirname $source_stage]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path $view_dir/hru_lane.lef]
}

# timing views, one corner a session
# The views are written without the port drivers, which the top supplies.
read_kit_libs $corner
if {[file tail $source_stage] eq "7_eco.odb"} {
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
write_timing_model -library_name hru_lane_$corner [build_path $view_dir/hru_lane_$corner.lib]
