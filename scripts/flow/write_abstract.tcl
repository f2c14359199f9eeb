source flow/$::env(LEVEL)/setup.tcl
set source_stage $::env(ABSTRACT_SOURCE)
set eco [expr {[file tail $source_stage] eq "7_eco.odb"}]
if {$eco && $level eq "hru"} {
  dict for {corner lib} $block_libs {
    dict set block_libs $corner build/hru_lane/eco/hru_lane_$corner.lib
  }
}
load_stage $source_stage

# abstract
# Every layer up to the level's top routing layer is blocked over the whole
# outline except at the pins, so the level above sees a solid block.
set corner $::env(ABSTRACT_CORNER)
set view_dir [file dirname $source_stage]
# The abstract carries no implant layer. The timing ECO's Vt swaps put
# SLVT cells into the lane, whose abstract then blocked SLVTN and SLVTP
# where the first stepping's did not, so the top's layout at 1,000 ps,
# which keeps the first stepping's abstract, differed from the second's on
# those two layers (sign-off's lef/hru_lane at hru_1000, run T31-ECO). The
# level above routes on metal and cuts alone.
proc strip_implant_obstructions {file} {
  set implants {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend implants [$layer getName]
    }
  }
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obs 0
  set skip 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set skip [expr {$name in $implants}]
      if {$skip} {
        incr removed
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set out [open $file w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "abstract: obstructions on $removed implant layers left out"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path $view_dir/$level.lef]
  strip_implant_obstructions [build_path $view_dir/$level.lef]
}

# timing views, one corner a session
# The views are written without the port drivers and loads, which the level
# above supplies. set_drive 0 does not remove a driving cell, and a driver on
# the clock port would be counted into every arc of the view (about 22 ps at
# FF), so the port constraints are left out while the constraints are read.
read_kit_libs $corner
if {$eco} {
  set clk_period 1000
}
set_wire_parasitics
# A final database's extraction is read from the SPEF that its stage wrote.
# Extracted in this session, the wires never reached the timer: the lane's
# view then gave a clock tree path of 187 ps where the registers' mean with
# the extracted wires was 253 ps.
proc read_level_parasitics {} {
  global source_stage
  if {[file tail $source_stage] in {6_final.odb 7_eco.odb}} {
    read_spef [build_path [file rootname $source_stage].spef]
  } else {
    estimate_parasitics -placement
  }
}
read_level_parasitics
set port_commands {set_driving_cell set_input_delay set_output_delay set_load}
foreach command $port_commands {
  rename $command sdc_$command
  proc $command {args} {}
}
read_constraints func
foreach command $port_commands {
  rename $command {}
  rename sdc_$command $command
}
set model_lib [build_path $view_dir/${level}_$corner.model.lib]
write_timing_model -library_name ${level}_$corner $model_lib

# boundary arcs
# write_timing_model leaves every derate out, gives the clock-to-output arcs
# the latest path alone and times every input from an ideal edge. The level
# above derates cell delays but not checks, so the checks are measured here
# with the derates, as the setup time of the late data against the early
# clock and the hold time of the early data against the late clock. The
# clock-to-output arcs are measured without derates, the earliest and the
# latest path each, and the level above derates them once. Every arc is a
# table over the clock pin's transition, and over the data pin's transition
# or the output's load: the top drives some lane pins over long wires with
# transitions above 200 ps. Clock uncertainty is the level above's.
set arcs_file [build_path $view_dir/${level}_$corner.arcs.tsv]
set arcs [open $arcs_file w]
set clock_transitions {15 30 60}
set data_transitions {10 40 80 120 160 200 240 280 320}
set view_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set clock_names [lmap clock_port $clock_ports {get_full_name $clock_port}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}

# checks
# Each clock's inputs are launched by a virtual copy of it, so that the
# launch and capture edges coincide, and paths to other clocks are left out.
# An input's worst setup slack is then its setup time less the period, or
# less the path delay where one ends its worst path, which is taken once
# from that path. Every register here captures on the rising edge, and
# every path delay ignores the clock's latency.
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set period [get_property $clock period]
  create_clock -name view_$clock_name -period $period -waveform [list 0 [expr {$period / 2.0}]]
  set_input_delay 0 -clock view_$clock_name $data_inputs
  foreach other [all_clocks] {
    if {[get_full_name $other] ne $clock_name && ![string match view_* [get_full_name $other]]} {
      set_false_path -from [get_clocks view_$clock_name] -to $other
    }
  }
  set references {}
  foreach port $data_inputs {
    foreach rise_fall {rise fall} {
      set reference $period
      foreach end [find_timing_paths -${rise_fall}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL" || [get_full_name [$end target_clk]] ne $clock_name} continue
        if {[$end is_path_delay]} {
          set reference [expr {([$end data_arrival_time] + [$end margin] + [$end slack]) * 1e12}]
        }
      }
      dict set references [get_full_name $port] $rise_fall $reference
    }
  }
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach data_transition $data_transitions {
      set_input_transition $data_transition $data_inputs
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      foreach port $data_inputs {
        foreach rise_fall {rise fall} {
          set reference [dict get $references [get_full_name $port] $rise_fall]
          foreach side {max min} {
            set slack [get_property $port slack_${side}_$rise_fall]
            if {$slack eq "" || $slack > 1e29} continue
            set margin [expr {$side eq "max" ? $reference - $slack : -$slack}]
            puts $arcs [join [list check [get_full_name $port] $rise_fall [expr {$side eq "max" ? "setup" : "hold"}] \
              $clock_port rise $clock_transition $data_transition [format %.4f $margin]] \t]
          }
        }
      }
    }
  }
  unset_input_delay -clock view_$clock_name $data_inputs
}

# clock to output
# A table indexed by one load cannot carry the resistance of the level's
# own wire from an output's driver to its pin: the level above reads the
# table at the effective capacitance of its own wire and adds that wire's
# delay from the pin. So the latest arc takes the load lumped at the far
# end of the level's wire, and the earliest the driver into the wire's and
# the load's capacitance lumped at the driver, with no wire delay (with the
# wire in both, the lanes' sum_* outputs read up to 22.1 ps kinder for hold
# than flat timing at SS; with it in neither, 17.3 ps kinder for setup at
# FF). Both tables carry the wire's capacitance, so the output pin's own
# capacitance is 0 in the view (with write_timing_model's, the wire's, the
# level above counted it twice: out_data[81] 22.6 ps harsher for setup).
# set_load on a port drops the extracted wire of the port's net in this
# session (its wire capacitance then reads 0: at the lane's sum_data[19],
# 390.5 ps against 404.0 ps at 11.52 fF), so the parasitics are read again
# after it.
proc measure_outputs {side clock_transitions load} {
  global arcs clock_ports
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    sta::worst_slack_cmd $side
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach rise_fall {rise fall} {
        set delays {}
        set paths [$vertex path_iterator $rise_fall $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} continue
          if {[sta::find_clock $clock] eq "NULL" || [string match view_* $clock]} continue
          set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
          set key "$clock_port [expr {$edge eq "^" ? "rise" : "fall"}]"
          set delay [expr {[$path arrival] - [[sta::find_clock $clock] time [lindex $key 1]]}]
          if {![dict exists $delays $key] || [tcl::mathfunc::$side $delay [dict get $delays $key]] != [dict get $delays $key]} {
            dict set delays $key $delay
          }
        }
        $paths finish
        set slew [get_property $port slew_${side}_$rise_fall]
        dict for {key delay} $delays {
          puts $arcs [join [list delay $name $rise_fall $side {*}$key $clock_transition $load \
            [format %.4f [expr {$delay * 1e12}]] [format %.4f $slew]] \t]
        }
      }
    }
  }
}
unset_timing_derate
foreach load $view_loads {
  set_load $load [all_outputs]
  read_level_parasitics
  set scene [sta::cmd_scene]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [sta::find_net $name]
    if {$net eq "NULL" || [sta::Net_wire_capacitance $net $scene max] == 0.0} {
      error "output $name: no extracted wire after the parasitics were read again"
    }
    dict set output_wire $name [expr {[sta::Net_wire_capacitance $net $scene min] * 1e15}]
  }
  measure_outputs max $clock_transitions $load
}
# the earliest arcs, each output's driver into its wire's and the load's
# capacitance, lumped
foreach load $view_loads {
  set_load $load [all_outputs]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set port_pin [sta::find_pin $name]
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "output $name: [llength $drivers] drivers on its net"
    }
    set driver [sta::find_pin [get_full_name [lindex $drivers 0]]]
    foreach rise_fall {rise fall} {
      sta::set_pi_model_cmd $driver $rise_fall min [expr {($load + [dict get $output_wire $name]) * 1e-15}] 0.0 0.0
      sta::set_elmore_cmd $driver $port_pin $rise_fall min 0.0
    }
  }
  measure_outputs min $clock_transitions $load
}
foreach port [all_outputs] {
  foreach rise_fall {rise fall} {
    foreach side {min max} {
      puts $arcs [join [list pin_cap [get_full_name $port] $rise_fall $side 0.0000] \t]
    }
  }
}

# pin capacitances
# write_timing_model gives each input one capacitance, its net's largest.
# Flat timing reads a cell's input capacitance by edge and analysis (a
# buffer's hold-side value is up to 0.29 fF smaller), and where the wire
# behind a pin is resistive a driver at the level above sees only part of
# it: with a lane's whole clock net lumped at its clock pin, the top's
# BUFx12f into each lane took 25.2 ps against 20.6 ps in flat timing at SS
# and clocked the lanes late in the views. A pin's effective capacitance is
# found here as the lumped load through which a reference driver brings the
# pin's loads to the same arrival as through the extracted wire, less the
# wire's own delay from an ideal edge, which the arcs above carry. The
# reference driver is the one that the level above puts on the pins: the
# top's tree drives each lane's clock pin with a BUFx12f (and a BUFx12f is
# the strongest of its data drivers into a lane), and the chip drives the
# top's inputs with the BUFx2 that the top's constraints name, from an ideal
# edge. Clock pins take the effective capacitance for both analyses. Data
# inputs keep their net's whole largest capacitance for setup, and take the
# effective one for hold (with a BUFx2 at the top's ring_clk port, a
# BUFx12f's value made the ring's inputs up to 7.0 ps kinder for hold than
# flat timing, and with a BUFx12f at in_hdr[13] 20.8 ps harsher).
set reference_driver [dict get {hru_lane BUFx12f_ASAP7_75t_L hru BUFx2_ASAP7_75t_R} $level]
set reference_transition [dict get {hru_lane 20 hru 0} $level]
proc load_arrivals {ports loads side} {
  sta::worst_slack_cmd $side
  set result {}
  foreach port $ports {
    foreach rise_fall {rise fall} {
      set total 0.0
      foreach load [dict get $loads $port] {
        set vertex [lindex [[sta::find_pin $load] vertices] 0]
        set paths [$vertex path_iterator $rise_fall $side]
        set arrival ""
        while {[$paths has_next]} {
          set path [$paths next]
          set value [$path arrival]
          if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
          }
        }
        $paths finish
        if {$arrival eq ""} {
          return -code error "no arrival at $load from $port"
        }
        set total [expr {$total + $arrival * 1e12}]
      }
      dict set result $port $rise_fall [expr {$total / [llength [dict get $loads $port]]}]
    }
  }
  return $result
}
proc effective_caps {ports sides} {
  global reference_driver reference_transition
  set loads {}
  set edges {}
  foreach port $ports {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $port]] {
      lappend pins [get_full_name $pin]
    }
    dict set loads $port $pins
    dict set edges $port [list $port]
  }
  # a driving cell cannot be taken off again, so every analysis is measured
  # without it first
  set_input_transition 0 [get_ports $ports]
  foreach side $sides {
    dict set edge $side [load_arrivals $ports $edges $side]
    dict set wire $side [load_arrivals $ports $loads $side]
  }
  set_driving_cell -lib_cell $reference_driver -pin Y -input_transition_rise $reference_transition \
    -input_transition_fall $reference_transition [get_ports $ports]
  foreach side $sides {
    dict set driven $side [load_arrivals $ports $loads $side]
  }
  # the driver into lumped loads without wire, every pin bisected at once
  set result {}
  foreach side $sides {
    foreach port $ports {
      foreach rise_fall {rise fall} {
        dict set low $port $rise_fall 0.0
        dict set high $port $rise_fall 200.0
      }
    }
    for {set step 0} {$step < 22} {incr step} {
      foreach port $ports {
        set pin [sta::find_pin $port]
        foreach rise_fall {rise fall} {
          set cap [expr {([dict get $low $port $rise_fall] + [dict get $high $port $rise_fall]) / 2.0}]
          sta::set_pi_model_cmd $pin $rise_fall $side [expr {$cap * 1e-15}] 0.0 0.0
          foreach load [dict get $loads $port] {
            sta::set_elmore_cmd $pin [sta::find_pin $load] $rise_fall $side 0.0
          }
        }
      }
      set lumped [load_arrivals $ports $loads $side]
      foreach port $ports {
        foreach rise_fall {rise fall} {
          set target [expr {[dict get $driven $side $port $rise_fall] - [dict get $wire $side $port $rise_fall] \
                              + [dict get $edge $side $port $rise_fall]}]
          set cap [expr {([dict get $low $port $rise_fall] + [dict get $high $port $rise_fall]) / 2.0}]
          if {[dict get $lumped $port $rise_fall] < $target} {
            dict set low $port $rise_fall $cap
          } else {
            dict set high $port $rise_fall $cap
          }
        }
      }
    }
    foreach port $ports {
      foreach rise_fall {rise fall} {
        set found [expr {([dict get $low $port $rise_fall] + [dict get $high $port $rise_fall]) / 2.0}]
        if {$found > 199.0 || $found < 0.001} {
          error "pin $port $rise_fall $side: no lumped load between 0 and 200 fF matches the driven arrival"
        }
        dict set result $side $port $rise_fall $found
      }
    }
  }
  return $result
}

set clock_names [lmap port $clock_ports {get_full_name $port}]
set clock_caps [effective_caps $clock_names {max min}]
foreach name $clock_names {
  foreach side {max min} {
    foreach rise_fall {rise fall} {
      set cap [dict get $clock_caps $side $name $rise_fall]
      puts [format "clock pin %s %s %s: effective capacitance %.3f fF" $name $side $rise_fall $cap]
      puts $arcs [join [list pin_cap $name $rise_fall $side [format %.4f $cap]] \t]
    }
  }
}

# data inputs, timed from a virtual clock
create_clock -name view_caps -period 1000
set timed_inputs {}
set untimed_inputs {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[get_pins -quiet -of_objects [get_nets -quiet $name]] eq ""} {
    lappend untimed_inputs $name
    continue
  }
  lappend timed_inputs $name
}
set_input_delay 0 -clock view_caps [get_ports $timed_inputs]
# inputs that reach no timed load (held by case analysis) keep the model's value
sta::worst_slack_cmd min
set checked {}
foreach name $timed_inputs {
  set arrives 1
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
    foreach rise_fall {rise fall} {
      set paths [$vertex path_iterator $rise_fall min]
      if {![$paths has_next]} {
        set arrives 0
      }
      $paths finish
    }
  }
  if {$arrives} {
    lappend checked $name
  } else {
    lappend untimed_inputs $name
  }
}
if {$untimed_inputs ne {}} {
  puts "pin capacitance: model's value kept at inputs without timed loads: [lsort $untimed_inputs]"
}
set data_caps [effective_caps $checked min]
foreach name $checked {
  set scene [sta::cmd_scene]
  set largest [expr {[sta::Net_capacitance [sta::find_net $name] $scene max] * 1e15}]
  set smallest [expr {[sta::Net_capacitance [sta::find_net $name] $scene min] * 1e15}]
  foreach rise_fall {rise fall} {
    # where the wire has little resistance the measurement reads a few
    # percent above the whole capacitance, which then bounds it
    set effective [expr {min([dict get $data_caps min $name $rise_fall], $smallest)}]
    puts $arcs [join [list pin_cap $name $rise_fall max [format %.4f $largest]] \t]
    puts $arcs [join [list pin_cap $name $rise_fall min [format %.4f $effective]] \t]
  }
}
close $arcs
puts [exec python3 scripts/flow/view_arcs.py $model_lib $arcs_file [build_path $view_dir/${level}_$corner.lib]]

# mean clock latency of the registers from the clock pin, at SS
# The level above aims the pin this much ahead of its own registers' mean
# arrival; the view's clock tree path is the latest register's.
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no scan registers to take the clock latency from"
  }
  set out [open [build_path $view_dir/${level}_clock.txt] w]
  puts $out [format "mean_register_latency_ps %.1f" [expr {$total / $count}]]
  puts $out "registers $count"
  close $out
}
