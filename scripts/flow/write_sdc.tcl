source flow/$::env(LEVEL)/setup.tcl
set source_stage $::env(VIEW_SOURCE)
set mode $::env(VIEW_MODE)
set eco [expr {[file tail $source_stage] eq "7_eco.odb"}]
if {$eco && $level eq "hru"} {
  dict for {corner lib} $block_libs {
    dict set block_libs $corner build/hru_lane/eco/hru_lane_$corner.lib
  }
}
load_stage $source_stage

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
