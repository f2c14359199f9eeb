set session $::env(VIEW_SESSION)
set corner $::env(VIEW_CORNER)
set out_file $::env(VIEW_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
  puts "VIEW TIMING FAIL: $message"
  exit 1
}

proc env_files {name} {
  set files $::env($name)
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  return $files
}

# libraries and netlists, one corner a session
# flat: both levels' netlists and parasitics
# lane: the top's netlist and parasitics with the lanes' views
# top: the top's views in a wrapper with the same ports
set kit_libs [dict get {slow SS_LIBS fast FF_LIBS} $corner]
foreach lib [concat $::env($kit_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set view_corner [string toupper $corner]
switch $session {
  flat {
    read_verilog [env_files LANE_NETLIST]
    read_verilog [env_files TOP_NETLIST]
    link_design hru
    read_spef [env_files TOP_SPEF]
    foreach lane $lanes {
      read_spef -path $lane [env_files LANE_SPEF]
    }
  }
  lane {
    read_liberty [env_files LANE_${view_corner}_LIB]
    read_verilog [env_files TOP_NETLIST]
    link_design hru
    read_spef [env_files TOP_SPEF]
  }
  top {
    read_liberty [env_files TOP_${view_corner}_LIB]
    read_verilog [env_files VIEW_WRAPPER]
    link_design hru_view
  }
  default {
    fail "unknown session $session"
  }
}

# The top's constraints of normal operation, in every session.
set ::clock_tree_built 1
read_sdc constraints/hru.func.sdc
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

# The top's share of the global hold ends its path at the buffer beside each
# lane's pin, so that nothing is timed on through the pin. Here the path
# goes on to the clock gates in the lanes.
set lane_hold_buffers [get_pins -quiet lanebuf_u_lane*_hold/A]
if {[llength $lane_hold_buffers]} {
  unset_path_exceptions -from [get_pins hold_reg/CLK] -to $lane_hold_buffers
}
set out [open $out_file w]

# Clock reconvergence credit is taken at a path's end, and the slack of a
# pin inside the design does not carry it: through a lane's input it once
# read 59 ps more hold than the pin's worst path had, by the credit of
# another path into the same register. The comparison leaves the credit out
# in every session.
sta::set_crpr_enabled 0

# arrivals and slacks of both sides
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# a pin's loads below the hierarchy
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend loads {*}[leaf_loads $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# worst slack of a side over some pins, none when no path is timed
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack > 1e29} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# lanes' pins
# Flat, the slack through a lane's input is the worst at its loads inside
# the lane, and through an output the worst at its loads in the top.
if {$session in {flat lane}} {
  set lane_ports {}
  foreach pin [get_pins u_lane0/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "" || $name eq "clk"} {
      set name [lindex [split [get_full_name $pin] /] end]
    }
    if {$name in {clk VDD VSS}} continue
    lappend lane_ports [list $name [get_property $pin direction]]
  }
  foreach lane $lanes {
    foreach port $lane_ports {
      lassign $port name direction
      set pin [sta::find_pin $lane/$name]
      if {$session eq "lane"} {
        set pins [list $pin]
      } elseif {$direction eq "input"} {
        set pins [leaf_loads [get_nets $lane/$name]]
      } else {
        set pins [leaf_loads [get_nets -of_objects $pin]]
      }
      foreach side {max min} {
        puts $out [join [list lane $lane/$name $direction $corner $side [worst_slack $pins $side]] \t]
      }
    }
  }
}

# top ports
# Compared by what the port needs rather than by slack, since the port
# budgets count from the registers' mean clock arrival, which the views do
# not have: the required time at an input and the arrival at an output, both
# from the clock's edge at its port.
if {$session in {flat top}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    set direction [get_property $port direction]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach side {max min} {
      foreach rise_fall {rise fall} {
        set arrival ""
        set paths [$vertex path_iterator $rise_fall $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || [sta::find_clock $clock] eq "NULL"} continue
          set time [expr {[$path arrival] * 1e12}]
          if {$arrival eq "" || [tcl::mathfunc::$side $time $arrival] != $arrival} {
            set arrival $time
          }
        }
        $paths finish
        set value none
        if {$arrival ne "" && $direction eq "output"} {
          set value $arrival
        } elseif {$arrival ne ""} {
          set slack [get_property $port slack_${side}_$rise_fall]
          if {$slack ne "" && $slack < 1e29} {
            set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
          }
        }
        puts $out [join [list port $name $direction $corner $side $rise_fall $value] \t]
      }
    }
  }
}
close $out
puts "VIEW TIMING SESSION $session DONE"
