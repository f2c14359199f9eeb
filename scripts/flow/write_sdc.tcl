source flow/$::env(LEVEL)/setup.tcl
set source_stage $::env(VIEW_SOURCE)
set mode $::env(VIEW_MODE)
load_stage $source_stage

# the second stepping's top is timed with the lanes of their own ECO
set eco [expr {[file tail $source_stage] eq "7_eco.odb"}]
if {$eco && $level eq "hru"} {
  set block_libs [dict replace $block_libs slow build/hru_lane/eco/hru_lane_slow.lib]
}

# constraints of one mode for the integrator
# The port budgets count from the mean clock arrival at the registers, so
# they are measured on the routed database with its extracted wires and
# written with every number resolved.
read_kit_libs slow
set_wire_parasitics
read_spef [build_path [file rootname $source_stage].spef]
if {$eco && $mode eq "func"} {
  set clk_period 1000
}
read_constraints $mode
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)
