# worst transition on the clock nets of a routed database at SS, against a
# share of the slew limit
set level $::env(LEVEL)
set stage $::env(CLOCK_SLEW_STAGE)
set limit_ps $::env(CLOCK_SLEW_LIMIT)
source flow/$level/setup.tcl

proc fail {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

set spef [build_path [file rootname $stage].spef]
foreach file [list [build_path $stage] $spef] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[file tail $stage] eq "7_eco.odb"} {
  set clk_period 1000
  dict for {corner lib} $block_libs {
    dict set block_libs $corner build/hru_lane/eco/hru_lane_$corner.lib
  }
}
load_stage $stage
read_kit_libs slow
set_wire_parasitics
read_spef $spef
read_constraints func

# every pin on a net that the tree marked as a clock
set results {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin ne ""} {
    lappend results [list [$net getName] $worst $worst_pin]
  }
}
if {![llength $results]} {
  fail "no clock net found in [build_path $stage]"
}
set results [lsort -real -decreasing -index 1 $results]
foreach result [lrange $results 0 4] {
  lassign $result net slew pin
  puts [format "%-28s %7.1f ps at %s" $net $slew $pin]
}
lassign [lindex $results 0] net slew pin
puts [format "worst clock net slew %.1f ps (%s), limit %.1f ps, %d clock nets" $slew $net $limit_ps [llength $results]]
if {$slew > $limit_ps} {
  fail [format "%s at %.1f ps" $net $slew]
}
puts "CLOCK SLEW PASS"
