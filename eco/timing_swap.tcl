source flow/$::env(LEVEL)/setup.tcl

# A timing ECO on a routed database. Every change is a swap of a cell for a
# faster flavour of the same function and footprint, so placement, routing,
# the clock tree and the netlist's function stay as they are. The top's
# first stepping is closed this way at 1,040 ps from its final database
# (folder close), and the second stepping of each level at 1,000 ps from
# its signed-off database (folder eco).
set source_stage $::env(ECO_SOURCE)
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set clk_period $::env(ECO_PERIOD)
file mkdir [build_path $eco_dir] [report_path $eco_dir]
if {$level eq "hru" && $clk_period == 1000} {
  set block_libs [dict create]
  foreach corner {slow typical fast} {
    dict set block_libs $corner build/hru_lane/eco/hru_lane_$corner.lib
  }
}
load_stage $source_stage
read_kit_libs
set_wire_parasitics

# The final stage's extraction is read into each corner. Extraction here
# would reorder the routed wires of the database that is saved.
set source_spef [build_path [file rootname $source_stage].spef]
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}

# The constraints follow the extracted wires, because the port budgets
# count from the mean clock arrival, which the wires move by about 100 ps.
# The enables of the clock gates are checked against the gated clock, as in
# sign-off. OpenSTA leaves those checks out unless asked.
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
# A flavour change keeps the cell's outline and pins, so the routed wires
# stand and extraction is unchanged. The resizer's own swap move crashed
# in the global router's database callback on this routed database (run
# T11), so the swaps are made here: each pass takes the worst path to every
# endpoint within the margin and moves each of its cells one flavour faster,
# RVT to LVT or LVT to SLVT, then times the design again.
proc faster_flavour {master} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
      set faster ${base}_ASAP7_75t_$to
      if {[llength [get_lib_cells -quiet */$faster]]} {
        return $faster
      }
    }
  }
  return ""
}

set setup_margin 5.0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} break
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
      dict set cells [get_full_name $cell] $master
    }
  }
  set moved 0
  dict for {name master} $cells {
    set faster [faster_flavour $master]
    if {$faster ne ""} {
      replace_cell $name $faster
      incr moved
    }
  }
  puts [format "pass %d: %d paths within %.0f ps, %d cells one flavour faster, setup %.1f ps, hold %.1f ps" \
    $pass [llength $paths] $setup_margin $moved [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$moved == 0} break
}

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

save_stage $eco_dir/$eco_name.odb
write_def [build_path $eco_dir/$eco_name.def]
# The swaps leave the wires as they were, so the extraction stands.
file copy -force $source_spef [build_path $eco_dir/$eco_name.spef]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [build_path $eco_dir/$eco_name.v]
