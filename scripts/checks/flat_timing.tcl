set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/hru/6_final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/hru/6_final.spef"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/hru_lane/6_final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "build/hru_lane/6_final.spef"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat_timing"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is slow or fast, not '$corner'"
}
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $report_dir

# One corner a session, as sign-off times them. With both corners loaded
# and each SPEF read once, the fast corner timed every cell of an SRAM
# address path on T32's databases about 2.5% faster than a session of that
# corner alone, which sign-off's figure matched (-2.9 ps of hold against
# -0.5 ps); with each SPEF read into each corner, the slow corner's clock
# arrivals fell to the fast corner's.
set variable [dict get {slow SS_LIBS fast FF_LIBS} $corner]
foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# both levels' netlists, linked flat
read_verilog $lane_netlist
read_verilog $top_netlist
link_design hru
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    fail "no instance $lane in $top_netlist"
  }
}

# The SPEF of the lane is read once for each copy under its instance path.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# One mode a session, because OpenSTA adds a second SDC to the first.
set results {}
set ::clock_tree_built 1
read_sdc constraints/hru.$mode.sdc
# The top's share of the global hold is a path delay that ends the path at
# the buffer beside each lane's pin; here the path is timed on to the clock
# gates inside the lanes, so the share is taken out again. The bad-input
# test keeps it, which leaves no path to judge.
set lane_hold_buffers [get_pins -quiet lanebuf_u_lane*_hold/A]
if {[llength $lane_hold_buffers] && ![info exists ::env(FLAT_KEEP_SHARE)]} {
  unset_path_exceptions -from [get_pins hold_reg/CLK] -to $lane_hold_buffers
}
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
lappend results [list $mode $corner $setup $hold $tns]
report_checks -path_delay max -group_path_count 10 -digits 1 \
  > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > $report_dir/${mode}_${corner}_hold.txt

if {$mode eq "func"} {
  # global hold
  # The path from the hold register at the top to the clock gates of every
  # lane, in operation, for setup at the slow corner and hold at the fast.
  set delay [dict get {slow max fast min} $corner]
  set hold_file $report_dir/global_hold_$corner.txt
  set out [open $hold_file w]
  close $out
  foreach lane $lanes {
    set pins [get_pins -quiet $lane/hold]
    if {$pins eq ""} {
      fail "no pin $lane/hold"
    }
    report_checks -path_delay $delay -through $pins -digits 1 >> $hold_file
    set paths [find_timing_paths -path_delay $delay -through $pins]
    if {![llength $paths]} {
      fail "no $delay path through $lane/hold at the $corner corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend results [list "global" "$lane $corner [expr {$delay eq "max" ? "setup" : "hold"}]" $slack]
  }

  # clock arrival at the registers of every level
  # Registers are the cells with a clock pin that are not clock gates.
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_lane[0-3])/} $name -> lane] ? $lane : "top"}]
    dict lappend arrivals "$level [get_full_name [lindex $clocks 0]]" [get_property $pin arrival_max_rise]
  }
  set clock_file $report_dir/clock_arrival_$corner.txt
  set out [open $clock_file w]
  puts $out [format "%-8s %-9s %7s %9s %9s %9s %9s" level clock pins min_ps mean_ps max_ps skew_ps]
  dict for {key values} $arrivals {
    lassign $key level clock
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-8s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $level $clock [llength $values] \
      $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
  }
  close $out
  if {![dict size $arrivals]} {
    fail "no register clock pins found"
  }
}

# summary
set failed 0
set out [open $report_dir/summary_${mode}_$corner.txt w]
foreach result $results {
  if {[lindex $result 0] eq "global"} {
    # the global hold path into one lane
    lassign $result kind check slack
    set line [format "global hold path into %s %8.1f ps" $check $slack]
    if {$slack < 0} {
      append line "  VIOLATED"
      set failed 1
    }
    puts $out $line
    puts $line
    continue
  }
  lassign $result mode corner setup hold tns
  set line [format "%-5s %-4s setup %8.1f ps  hold %8.1f ps  tns %10.1f ps" $mode $corner $setup $hold $tns]
  if {$setup < 0 || $hold < 0} {
    append line "  VIOLATED"
    set failed 1
  }
  puts $out $line
  puts $line
}
close $out
if {$mode eq "func"} {
  puts [read [open $report_dir/clock_arrival_$corner.txt]]
}
if {$failed} {
  fail "negative slack, see $report_dir"
}
puts "FLAT TIMING PASS"
