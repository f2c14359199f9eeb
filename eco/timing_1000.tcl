source flow/$::env(LEVEL)/setup.tcl

# The second stepping runs the core clock at 1,000 ps. The signed-off
# database of the first stepping is the start, and every change is a swap
# of a cell for a faster flavour of the same function and footprint, so
# placement, routing, the clock tree and the netlist's function stay as
# they are.
set eco_dir eco
file mkdir [build_path $eco_dir] [report_path $eco_dir]
if {$level eq "hru"} {
  set block_libs [dict create]
  foreach corner {slow typical fast} {
    dict set block_libs $corner build/hru_lane/$eco_dir/hru_lane_$corner.lib
  }
}
load_stage 6_final.odb
read_kit_libs
set_wire_parasitics

# The final stage's extraction is read into each corner. Extraction here
# would reorder the routed wires of the database that is saved.
foreach corner {slow fast} {
  read_spef -corner $corner [build_path 6_final.spef]
}

# The constraints follow the extracted wires, because the port budgets
# count from the mean clock arrival, which the wires move by about 100 ps.
# The enables of the clock gates are checked against the gated clock, as in
# sign-off. OpenSTA leaves those checks out unless asked.
set clk_period 1000
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
report_timing_summary [report_path $eco_dir/eco_before.txt]

set block [ord::get_db_block]
set start_masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set start_masters [$inst getName] $master
  }
}

# threshold-voltage swaps
# Only the swap move runs. A flavour change keeps the cell's outline and
# pins, so the routed wires stand and extraction is unchanged.
set_flow_dont_use
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

set swapped 0
set swaps [open [report_path $eco_dir/eco_swaps.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} continue
  set before [dict get $start_masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    puts $swaps "[plain_name $inst] $before $after"
    incr swapped
  }
}
close $swaps
set total [dict size $start_masters]
puts [format "swapped %d of %d instances (%.2f%%)" $swapped $total [expr {100.0 * $swapped / $total}]]
if {$swapped > 0.04 * $total} {
  error "the round touches more than 4% of the instances"
}

report_timing_summary [report_path $eco_dir/eco_after.txt]
report_cells [report_path $eco_dir/eco_cells.txt]

save_stage $eco_dir/7_eco.odb
write_def [build_path $eco_dir/7_eco.def]
# The swaps leave the wires as they were, so the extraction stands.
file copy -force [build_path 6_final.spef] [build_path $eco_dir/7_eco.spef]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [build_path $eco_dir/7_eco.v]
