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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [build_path $view_dir/$level.lef]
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
if {[file tail $source_stage] in {6_final.odb 7_eco.odb}} {
  read_spef [build_path [file rootname $source_stage].spef]
} else {
  estimate_parasitics -placement
}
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
set data_transitions {10 60 160 320}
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
unset_timing_derate
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_ports
  foreach load $view_loads {
    set_load $load [all_outputs]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach rise_fall {rise fall} {
        foreach side {max min} {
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
