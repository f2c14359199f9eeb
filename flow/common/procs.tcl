proc build_path {name} {
  return build/$::level/$name
}

proc report_path {name} {
  return build/$::level/reports/$name
}

proc load_stage {name} {
  read_db [build_path $name]
}

proc save_stage {name} {
  write_db [build_path $name]
}

proc read_kit_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# timing views for both corners
# The SRAM model is typical only, so it serves both corners and carries a
# wider derate in the constraints.
proc read_kit_libs {{corners {slow fast}}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # the SRAM library is read once for each corner
  suppress_message STA 1140
  define_corners {*}$corners
  set kit_libs [dict create slow $::env(SS_LIBS) typical $::env(TT_LIBS) fast $::env(FF_LIBS)]
  foreach corner $corners {
    foreach lib [concat [dict get $kit_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $::block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# cells kept from repair
# DFFHQx4 has no scan twin, and the platform's xp and x1p cells crowd the
# pins. The HB delay cells are freed again for hold repair.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
}

# constraints of one mode once the tree is built
# Read after the parasitics, because the port budgets count from the mean
# clock arrival at the registers, which the clock wires set. Gating checks
# are on, as in sign-off.
proc read_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$::level.$mode.sdc
  set_propagated_clock [all_clocks]
  sta::set_gated_clk_checks_enabled 1
}

# netlist of a stage, as the final stage and both ECO stages write it
# Taps, fill and decap have no function and are left out.
proc write_netlist {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock estimate is M1-like; trees are built on M5
  set_wire_rc -clock -layer M5
}

# ports of one edge, in the order given, spread evenly over a span of it
proc place_pins_in_order {ports side layer start end} {
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($end - $start) / double($count)}]
  set position [expr {$start + $step / 2.0}]
  foreach port $ports {
    switch $side {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# bus bits from bit 0 upwards, as ordered port names
proc bus_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [string map {\\ {}} [$term getName]]
    if {[regexp {^(.*)\[(\d+)\]$} $term_name -> base index] && $base eq $name} {
      lappend bits [list $index [$term getName]]
    } elseif {$term_name eq $name} {
      lappend bits [list 0 [$term getName]]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_bits $name]
  }
  return $ports
}

# instances whose names match a pattern, for floorplan queries
# instance name as written in the netlist, without escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# standard-cell area over the core less macro footprints, taps included
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    return [list $cell_area 0.0 0.0]
  }
  return [list $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
}

# cell count and the share of each Vt flavour
proc report_cells {file} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  lassign [utilization] cell_area free_area percent
  set out [open $file w]
  puts $out [format "cells %d" $total]
  dict for {vt count} $counts {
    puts $out [format "cells_%s %d %.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "free_core_area_um2 %.1f" $free_area]
  puts $out [format "utilization_pct %.1f" $percent]
  close $out
  puts [read [open $file]]
}

proc report_timing_summary {file} {
  set out [open $file w]
  puts $out [format "clock_period_ps %s" [get_property [get_clocks clk] period]]
  puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner slow > [string map {.txt _paths.txt} $file]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [string map {.txt _drv.txt} $file]
  puts [read [open $file]]
}
