source flow/$::env(LEVEL)/setup.tcl

# A timing ECO on a routed database. Every change is a swap of a cell for
# another flavour of the same function and footprint, faster for setup and
# slew, slower for hold, so placement, routing, the clock tree and the
# netlist's function stay as they are. The top's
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
proc next_flavour {master steps} {
  foreach {from to} $steps {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
      set next ${base}_ASAP7_75t_$to
      if {[llength [get_lib_cells -quiet */$next]]} {
        return $next
      }
    }
  }
  return ""
}

proc faster_flavour {master} {
  return [next_flavour $master {R L L SL}]
}

# A swap also speeds the short paths through the cell, so each pass is
# followed by a hold check at both corners: every cell of the pass on a
# path with less hold than the floor goes back to its flavour before the
# pass and is kept from later passes. The floor is 3 ps, or the hold at the
# start where that is less. Without it, the ECO to 1,000 ps on run T19-P
# took a register-to-register path from +6.8 to -2.2 ps of hold at FF.
set setup_margin 5.0
set hold_start [sta::worst_slack -min]
set hold_floor [expr {min(3.0, $hold_start)}]
set kept [dict create]
set hold_takebacks 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} break
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $kept $name]} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
      dict set cells $name $master
    }
  }
  set moved [dict create]
  dict for {name master} $cells {
    set faster [faster_flavour $master]
    if {$faster ne ""} {
      replace_cell $name $faster
      dict set moved $name $master
    }
  }
  set taken_back 0
  for {set round 1} {$round <= 10} {incr round} {
    set hold_paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_floor]
    set back 0
    foreach path $hold_paths {
      foreach point [get_property $path points] {
        if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} continue
        set name [get_full_name $cell]
        if {![dict exists $moved $name]} continue
        replace_cell $name [dict get $moved $name]
        dict unset moved $name
        dict set kept $name 1
        incr back
      }
    }
    incr taken_back $back
    if {$back == 0} break
  }
  incr hold_takebacks $taken_back
  puts [format "pass %d: %d paths within %.0f ps, %d cells one flavour faster, %d taken back for hold, setup %.1f ps, hold %.1f ps" \
    $pass [llength $paths] $setup_margin [dict size $moved] $taken_back \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[dict size $moved] == 0} break
}
puts [format "setup passes: %d swaps taken back for hold (floor %.1f ps, %.1f ps at the start)" \
  $hold_takebacks $hold_floor $hold_start]

# slew
# Hold repair's delay cells drive weakly, and detailed routing lengthened
# some of their nets past the slew limit at SS (7 pins up to 0.368 ns
# against 0.32 in run T11). The driver of each pin within 5% of its limit is
# moved one flavour faster, which keeps its footprint. A swap that leaves
# hold through the cell negative at either corner is taken back.
proc slew_report {} {
  set file_name [report_path $::eco_dir/eco_slew_check.txt]
  report_check_types -max_slew -violators -digits 3 > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

# the least slack of the paths through a cell, min for hold, max for setup
proc slack_through {cell {delay min}} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -through [get_pins $cell/*] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_check_types -max_slew -digits 3 > [report_path $eco_dir/eco_slew_before.txt]
set slew_limit {}
set file [open [report_path $eco_dir/eco_slew_before.txt]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> slew_limit]} break
}
close $file
if {$slew_limit eq {}} {
  error "no slew limit in the slew report"
}
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
set slew_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  set drivers {}
  foreach item [slew_report] {
    set pin [get_pins [lindex $item 0]]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    set faster [faster_flavour $master]
    if {$faster eq ""} continue
    replace_cell $name $faster
    set hold [slack_through $name]
    if {$hold ne {} && $hold < 0} {
      replace_cell $name $master
      puts [format "%s kept as %s: hold through it would be %.1f ps" $name $master $hold]
      continue
    }
    incr moved
  }
  incr slew_swaps $moved
  puts [format "slew pass %d: %d pins within 5%% of the limit, %d drivers one flavour faster" \
    $pass [llength [slew_report]] $moved]
  if {$moved == 0} break
}
set_max_transition $slew_limit [current_design]
puts [format "slew: %d driver swaps, %d pins over the limit of %.0f ps left" \
  $slew_swaps [llength [slew_report]] $slew_limit]
report_check_types -max_slew -digits 3 > [report_path $eco_dir/eco_slew_after.txt]

# hold swaps
# The routed ECO's incremental route moves clock wires that it was not
# asked to touch, and with them hold on paths that it left alone: in run
# T32 the wire of clkbuf_4_5_0_clk lost 3.5 fF, the launch clock of
# u_mask_store.address[1][7]_reg came 9.6 ps earlier, and the register's
# path into its SRAM's address went from +10.7 ps, outside the ECO's 10 ps
# margin, to -0.5 ps at FF, which sign-off read too. Each pass takes the
# path to every endpoint with less hold than hold_target at either corner
# and moves each of its cells one flavour slower, LVT to RVT or SLVT to
# LVT. A swap is taken back where setup through the cell would fall under
# setup_margin or a load of the cell would come within 5% of the slew
# limit. Registers and the clock tree keep their cells.
proc slower_flavour {master} {
  return [next_flavour $master {SL L L R}]
}

proc load_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet $cell/* -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

set hold_target 3.0
set hold_swaps 0
set hold_refused 0
set hold_tried [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if {![llength $paths]} break
  set moved 0
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $hold_tried $name]} continue
      dict set hold_tried $name 1
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
      set on_clock 0
      foreach pin [get_pins -quiet $name/* -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set slower [slower_flavour $master]
      if {$slower eq ""} continue
      replace_cell $name $slower
      set setup [slack_through $name max]
      set slew [load_slew $name]
      if {($setup ne {} && $setup < $setup_margin) || $slew > 0.95 * $slew_limit} {
        replace_cell $name $master
        incr hold_refused
        continue
      }
      incr moved
    }
  }
  incr hold_swaps $moved
  puts [format "hold pass %d: %d paths within %.0f ps of hold, %d cells one flavour slower, setup %.1f ps, hold %.1f ps" \
    $pass [llength $paths] $hold_target $moved [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$moved == 0} break
}
puts [format "hold: %d swaps one flavour slower, %d taken back for setup or slew, hold %.1f ps" \
  $hold_swaps $hold_refused [sta::worst_slack -min]]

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
write_netlist [build_path $eco_dir/$eco_name.v]
