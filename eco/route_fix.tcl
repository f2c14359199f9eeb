source flow/$::env(LEVEL)/setup.tcl

# A routed ECO on a final database: buffers for each net whose wire is too
# slow for the slew limit, and a delay cell before each input within the
# margin of hold in either mode, then legalization of the new cells only and
# an incremental global and detailed route of the nets that changed.
# Detailed routing lengthens some nets past the margins that global-route
# repair left: in run T13 a flop's QN 92 um from its gate and the loads of
# one 89-load net ended 3 pins over the slew limit at SS and 8 at FF, and
# two scan inputs 4.8 and 1.0 ps short of hold at FF in shift mode. No swap
# can mend those, since a flop's output has no faster flavour and the scan
# inputs' delay cells are the slowest flavour already.
#
# The stage runs in three sessions, because a session holds the
# constraints of one mode: ECO_STEP=hold_list with ECO_MODE=shift and then
# func lists the inputs short of hold in each mode at FF, and
# ECO_STEP=apply adds those that it finds itself at either corner in
# operation, makes the edits and routes.
set source_stage $::env(ECO_SOURCE)
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set step $::env(ECO_STEP)
file mkdir [build_path $eco_dir] [report_path $eco_dir]
set list_modes {shift func}
proc hold_list_file {mode} {
  return [report_path $::eco_dir/${::eco_name}_hold_list_$mode.txt]
}

# margins
# Sign-off extracts the wires again with its own via resistances, which
# moved hold at FF by a few picoseconds against the flow's extraction (run
# T13), so hold is mended up to 10 ps. Slew is mended down to 90% of the
# limit, since the new wires of the changed nets come from the router.
set hold_margin 10.0
set slew_share 0.90
set hold_cell HB1xp67_ASAP7_75t_R
set slew_buffer BUFx4f_ASAP7_75t_L

# The hold lists are made with the fast corner alone, as sign-off times
# each corner in a session of its own. The port budgets count from the
# register nearest the mean clock arrival at every corner loaded. With both
# corners loaded, the shift-mode session on T19-P's closed database took
# them from dist_data[11]_reg, clocked 21.9 ps after the mean at FF, where
# sign-off takes a register at the mean, and it found +21.3 ps of hold from
# scan_in[16] to the first register of its chain; sign-off found +0.3 ps.
load_stage $source_stage
set source_spef [build_path [file rootname $source_stage].spef]
if {$step eq "hold_list"} {
  read_kit_libs fast
  set_wire_parasitics
  read_spef $source_spef
} else {
  read_kit_libs
  set_wire_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $source_spef
  }
}

# names from the timer, as patterns that match only themselves
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# a pin or port by its full name; a bus bit of a block's pin matches only
# unescaped
proc find_pin {name} {
  set pin [get_pins -quiet [exact $name]]
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  if {![llength $pin]} {
    set pin [get_ports -quiet [exact $name]]
  }
  # a bus bit of the design's own port, such as scan_out[3] in the slew
  # list of run T27, also matches only unescaped
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "pin $name matches [llength $pin] pins or ports"
  }
  return $pin
}

# whether an object from find_pin or the timer is a port of the design: a
# port itself, or the pin that stands for it
proc is_port {object} {
  if {[sta::object_type $object] eq "Port"} {
    return 1
  }
  return [get_property $object is_port]
}

# endpoints within the margin of hold at either corner, with their slack
proc hold_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend found [list [get_full_name $pin] [get_property $path slack]]
  }
  return $found
}

if {$step eq "hold_list"} {
  set mode $::env(ECO_MODE)
  if {$mode ni $list_modes} {
    error "ECO_MODE is one of $list_modes, not $mode"
  }
  if {$mode eq "shift"} {
    # Shift mode holds scan_en at 1, and OpenSTA passes no clock edge
    # through a clock gate whose test enable is held at 1, so the registers
    # behind the read-side gate would have no clock here, while sign-off
    # times them: its one shift-mode hold miss at FF in run T13 (-4.8 ps)
    # was launched there. The test enables are set to 0 before the
    # constraints are read, so that the clock passes each gate with the
    # gate's own delay, which is its timing in shift, and so that those
    # registers count in the mean clock arrival that the port budgets
    # start from, as in sign-off, whose mean in shift mode equals its mean
    # in operation (274.4 ps at FF in run T19-P). The flow's shift stage
    # leaves scan_en free, which times them too.
    set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
      -filter "lib_pin_name == SE"]
    foreach pin $gate_pins {
      set_case_analysis 0 $pin
    }
  }
  read_constraints $mode
  if {$mode eq "shift"} {
    # each gate's test enable is driven high in shift mode, else the
    # opening above stood for nothing
    set held 0
    foreach pin $gate_pins {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] eq "1"} {
        incr held
      }
    }
    puts "clock gates opened for shift-mode timing: $held of [llength $gate_pins] held at 1 by their test enable"
    if {$held == 0} {
      error "no clock gate has its test enable held at 1 in shift mode"
    }
  }
  puts [format "mean clock arrival at FF in %s mode: %.1f ps" $mode [mean_clock_arrival clk]]
  set out [open [report_path $eco_dir/${eco_name}_${mode}_fast.txt] w]
  puts $out [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
  puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  close $out
  set out [open [hold_list_file $mode] w]
  set count 0
  foreach item [hold_endpoints] {
    puts $out [format "%s %.1f" {*}$item]
    incr count
  }
  close $out
  puts "hold list: $count endpoints within $hold_margin ps of hold at FF in $mode mode"
  exit
}
if {$step ne "apply"} {
  error "ECO_STEP is hold_list or apply, not $step"
}

read_constraints func
report_timing_summary [report_path $eco_dir/${eco_name}_before.txt]
set block [ord::get_db_block]

# nets to buffer: every pin within the share of its slew limit, at either
# corner
report_check_types -max_slew -digits 3 > [report_path $eco_dir/${eco_name}_slew_before.txt]
set slew_limit {}
set file [open [report_path $eco_dir/${eco_name}_slew_before.txt]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> slew_limit]} break
}
close $file
if {$slew_limit eq {}} {
  error "no slew limit in the slew report"
}
set_max_transition [expr {$slew_share * $slew_limit}] [current_design]
set slew_file [report_path $eco_dir/${eco_name}_slew_share.txt]
report_check_types -max_slew -violators -digits 3 > $slew_file
set_max_transition $slew_limit [current_design]
set slew_nets [dict create]
set file [open $slew_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    set object [find_pin $pin_name]
    if {[is_port $object]} {
      # the timer gives no net of a port object, but a port's net carries
      # its name, and a bus bit matches only unescaped
      set net [get_nets -quiet $pin_name]
      if {[llength $net] != 1} {
        error "port $pin_name: [llength $net] nets of its name"
      }
    } else {
      set net [get_nets -of_objects $object]
    }
    # the clock tree keeps its own buffers
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts [format "left: clock net %s, %s at %.1f ps" [get_full_name $net] $pin_name $slew]
      continue
    }
    dict set slew_nets [get_full_name $net] $net
  }
}
close $file
# The hold lists are read and checked before anything changes.
set hold_items {}
foreach mode $list_modes {
  set hold_list [hold_list_file $mode]
  if {![file exists $hold_list]} {
    error "no hold list for $mode mode: run the stage with ECO_STEP=hold_list ECO_MODE=$mode first"
  }
  set file [open $hold_list]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin_name slack]} {
      error "unparsed line in the hold list: $line"
    }
    lappend hold_items [list $pin_name $slack $mode]
  }
  close $file
}
# and those in operation at either corner, the slow one too
foreach item [hold_endpoints] {
  lappend hold_items [list {*}$item func]
}

# Each input within the margin gets a chain of delay cells in front, one
# for each hold_step that it lacks of the margin at FF. In run P3 one HB1
# cell added 7.9 to 14.7 ps of hold at FF (median 13.5 ps), and with one
# cell for each input a scan input at -23.4 ps stood at -15.3 ps after the
# ECO, and three operational inputs at -1.8 to -0.7 ps. A scan input has
# no timing in operation, so its chain is free. Any other input gets no
# more cells than operation's setup slack, less setup_margin, leaves room
# for at the cells' slow-corner delay (about 45 ps each), and none where
# that is less than one.
set hold_step 8.0
set hold_cell_slow_delay 45.0
set setup_margin 25.0
set hold_pins {}
set hold_seen [dict create]
set log [open [report_path $eco_dir/${eco_name}_edits.txt] w]
foreach item $hold_items {
  lassign $item pin_name slack mode
  if {[dict exists $hold_seen $pin_name]} continue
  dict set hold_seen $pin_name 1
  set pin [find_pin $pin_name]
  set count [expr {max(1, int(ceil(($hold_margin - $slack) / $hold_step)))}]
  if {[get_property $pin lib_pin_name] ne "SI"} {
    set setup_paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup_paths]} {
      set setup [get_property [lindex $setup_paths 0] slack]
      set room [expr {int(floor(($setup - $setup_margin) / $hold_cell_slow_delay))}]
      if {$room < 1} {
        puts $log [format "left: %s, %.1f ps of hold in %s mode, %.1f ps of setup in operation" \
          $pin_name $slack $mode $setup]
        continue
      }
      if {$room < $count} {
        puts $log [format "short: %s, %.1f ps of hold in %s mode wants %d cells, %.1f ps of setup leaves room for %d" \
          $pin_name $slack $mode $count $setup $room]
        set count $room
      }
    }
  }
  lappend hold_pins [list $pin $slack $mode $count]
}
puts [format "%d nets within %.0f%% of the slew limit, %d inputs within %.0f ps of hold" \
  [dict size $slew_nets] [expr {100 * $slew_share}] [llength $hold_pins] $hold_margin]

# edits
# The fillers come out to make room, and the router is told which nets
# change. Every cell that stands is locked while the new ones are legalized,
# so only those move.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# where a pin or a port stands, in microns
proc object_location {object} {
  if {[is_port $object]} {
    set box [[sta::sta_to_db_port $object] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $object] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a pin of a buffer that insert_buffer returned; the command appends a
# number to the name that it is given
proc buffer_pin {buffer pin_name} {
  set pin [get_pins -of_objects $buffer -filter "lib_pin_name == $pin_name"]
  if {[llength $pin] != 1} {
    error "buffer [get_full_name $buffer] has no pin $pin_name"
  }
  return $pin
}

# nets whose pins change, by their database names
set touched_nets [dict create]
proc touch_net {net} {
  set db_net [sta::sta_to_db_net $net]
  dict set ::touched_nets [$db_net getName] $db_net
}
# Each slow net gets a buffer beside its driver. A net with one load over
# 60 um away, such as a scan input's wire from its port to a lane's pin
# (658 ps of slew at lane 3 in run T13), gets a repeater each 50 um on the
# way instead, upright from the driver and then across, and a net with
# more loads than a group gets a buffer for each group of its loads. Of
# T13's pins over the limit at FF, eight were loads of one buffer's net of
# 89 loads. A net of several loads that reach farther than 60 um from the
# driver gets its buffers among its loads too: in run T19-P a buffer
# beside the driver of net3104, whose 11 loads lay 40 to 120 um away, still
# drove 29 fF of wire and left one load at 320.0 ps against 320 ps, and
# two at 320.8 and 320.5 ps in sign-off on run T21-P.
set repeat_span 50.0
set spread_reach 60.0
set group_size 24
set index 0
dict for {net_name net} $slew_nets {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set driver_ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  set drivers [concat $drivers $driver_ports]
  if {[llength $drivers] != 1} {
    error "$net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  lassign [object_location $driver] driver_x driver_y
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction==output"]]
  set reach 0.0
  foreach load $loads {
    lassign [object_location $load] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  touch_net $net
  if {[llength $loads] == 1 && $reach > 60.0} {
    set load [lindex $loads 0]
    lassign [object_location $load] load_x load_y
    set rise [expr {$load_y - $driver_y}]
    set run [expr {$load_x - $driver_x}]
    set count [expr {int(ceil($reach / $repeat_span)) - 1}]
    # from the load back to the driver, each repeater drives the one before
    set target $load
    for {set position $count} {$position >= 1} {incr position -1} {
      set along [expr {$reach * $position / ($count + 1)}]
      if {$along <= abs($rise)} {
        set point [list $driver_x [expr {$driver_y + ($rise < 0 ? -$along : $along)}]]
      } else {
        set point [list [expr {$driver_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}] $load_y]
      }
      set name eco_slew_[incr index]
      set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $target -location $point \
        -buffer_name $name -net_name ${name}_net]
      touch_net [get_nets -of_objects [buffer_pin $buffer Y]]
      set target [buffer_pin $buffer A]
    }
    puts $log [format "slew %s, %.0f um from %s to %s: %d repeaters (%s)" $net_name $reach \
      [get_full_name $driver] [get_full_name $load] $count $slew_buffer]
  } elseif {[llength $loads] > $group_size || $reach > $spread_reach} {
    # A net of many or far loads is split: its loads, in order along the
    # row, make groups of at most group_size, each with a buffer at its
    # centre.
    set placed {}
    foreach load $loads {
      lappend placed [list $load {*}[object_location $load]]
    }
    set placed [lsort -real -index 1 $placed]
    set groups [expr {int(ceil([llength $placed] / double($group_size)))}]
    set per_group [expr {int(ceil([llength $placed] / double($groups)))}]
    set names {}
    for {set first 0} {$first < [llength $placed]} {incr first $per_group} {
      set members [lrange $placed $first [expr {$first + $per_group - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set name eco_slew_[incr index]
      set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [lmap member $members {lindex $member 0}] \
        -location $centre -buffer_name $name -net_name ${name}_net]
      touch_net [get_nets -of_objects [buffer_pin $buffer Y]]
      lappend names [get_full_name $buffer]
    }
    puts $log [format "slew %s, %d loads within %.0f um of %s, split in %d groups: %s (%s)" $net_name \
      [llength $loads] $reach [get_full_name $driver] $groups [join $names " "] $slew_buffer]
  } else {
    set name eco_slew_[incr index]
    set buffer [insert_buffer -buffer_cell $slew_buffer -net $net -location [list $driver_x $driver_y] \
      -buffer_name $name -net_name ${name}_net]
    touch_net [get_nets -of_objects [buffer_pin $buffer Y]]
    puts $log [format "slew %s, %d loads within %.0f um of %s: %s (%s)" $net_name [llength $loads] \
      $reach [get_full_name $driver] [get_full_name $buffer] $slew_buffer]
  }
}
set index 0
foreach item $hold_pins {
  lassign $item pin slack mode count
  set location [object_location $pin]
  touch_net [get_nets -of_objects $pin]
  # from the pin back towards its driver, each cell drives the one before
  set target $pin
  set names {}
  for {set position 0} {$position < $count} {incr position} {
    set name eco_hold_[incr index]
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $target -location $location \
      -buffer_name $name -net_name ${name}_net]
    touch_net [get_nets -of_objects [buffer_pin $buffer Y]]
    touch_net [get_nets -of_objects [buffer_pin $buffer A]]
    lappend names [get_full_name $buffer]
    set target [buffer_pin $buffer A]
  }
  puts $log [format "hold %s at %.1f ps in %s mode: %d cells %s (%s)" [get_full_name $pin] $slack $mode \
    $count [join $names " "] $hold_cell]
}
close $log

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# The changed nets lose their wires and are routed again.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_path $eco_dir/${eco_name}_congestion.rpt]

# detailed route
# On a routed database the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO left alone. The wire of that pin's
# net is then taken up too and the route is run again. Taking up every net
# of the pin's cell, its clock net among them, left about 300 violations
# that 30 more passes did not clear (run T30). The error that the command
# returns holds only the code, so the pin is read from the router's own
# report, which is captured as it is printed.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [report_path $eco_dir/${eco_name}_route_drc.rpt] \
      -droute_end_iter 64 -verbose 1} message]
  set router_report [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} "$message\n$router_report" -> inst_name pin_name]} {
    error "detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "detailed route stopped on $inst_name, which is not in the design: $message"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "detailed route stopped on $inst_name/$pin_name, which has no net: $message"
  }
  set net [$iterm getNet]
  puts "detailed route attempt $attempt stopped on $inst_name/$pin_name: net [$net getName] is routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set violations [detailed_route_num_drvs]
set file [open [report_path $eco_dir/${eco_name}_route_summary.txt] w]
puts $file "router_violations $violations"
close $file
if {$violations > 0} {
  error "$violations routing violations left, see [report_path $eco_dir/${eco_name}_route_drc.rpt]"
}

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
save_stage $eco_dir/$eco_name.odb
write_def [build_path $eco_dir/$eco_name.def]
write_netlist [build_path $eco_dir/$eco_name.v]

# timing with the new extraction, read back into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [build_path $eco_dir/$eco_name.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [build_path $eco_dir/$eco_name.spef]
}
read_constraints func
report_timing_summary [report_path $eco_dir/${eco_name}_after.txt]
report_check_types -max_slew -violators -digits 3 > [report_path $eco_dir/${eco_name}_slew_after.txt]
report_cells [report_path $eco_dir/${eco_name}_cells.txt]
