set block [ord::get_db_block]
set db [ord::get_db]

# chains of each level by clock domain, as scan port bits
switch $::level {
  hru_lane { set chain_ports {clk {0 1 2 3}} }
  hru { set chain_ports {clk {16 17 18 19} ring_clk {20}} }
  default { error "scan stitch: no chains defined for level $::level" }
}

set tie_inst [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_low]
if {$tie_inst eq "NULL" || $tie_net eq "NULL"} {
  error "scan stitch: scan_tie or scan_tie_low is missing, so the chains are stitched already or were never tied"
}
$tie_net setDoNotTouch 0

# clock domains
# A clock pin is traced back through buffers, inverters and clock gates to
# an input port, whose name is the domain.
proc clock_domain {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx\w+_ASAP7_75t_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)\w+_ASAP7_75t_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
set lost {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    lappend lost [plain_name $inst]
    continue
  }
  if {[[$inst findITerm SI] getNet] ne $tie_net} {
    error "scan stitch: [plain_name $inst] has its SI off scan_tie_low before stitching"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $lost]} {
  error "scan stitch: [llength $lost] scan flops reach no clock port: [lrange $lost 0 9]"
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_ports $domain]} {
    error "scan stitch: [llength [dict get $domains $domain]] scan flops on $domain, which has no chain"
  }
}
dict for {domain bits} $chain_ports {
  if {![dict exists $domains $domain] || [llength [dict get $domains $domain]] < [llength $bits]} {
    error "scan stitch: too few scan flops on $domain for [llength $bits] chains"
  }
}

# one half-stripe in bands
# The band height sqrt(3 W H / n) balances the sweeps across the half
# against the steps along y inside a band.
proc snake {flops from_top} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set band_height [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set offset [expr {$from_top ? $y_max - $y : $y - $y_min}]
    set band [expr {int($offset / $band_height)}]
    set along [expr {$band % 2 ? 2 * $width - ($x - $x_min) : $x - $x_min}]
    lappend keyed [list [expr {$band * 4.0 * $width + $along}] $flop]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a new cell beside a port, legalized by the detailed placement that follows
proc place_near {inst term} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign [pin_center $term] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# scan input net
# An unused input port has no buffer after buffer_ports, so one is added
# here. The first SI then has a driver like every other port load.
proc scan_in_net {term} {
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set block [ord::get_db_block]
    set name [string map {[ "" ] ""} [$term getName]]
    set buffer [odb::dbInst_create $block $::buffer_master ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_near $buffer $term
    return $buffered
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"
        && [llength [[$output getNet] getITerms]] == 1} {
      return [$output getNet]
    }
  }
  error "scan stitch: [$term getName] already has loads: [lmap load $loads {[$load getInst] getName}]"
}

# scan output driver
# The port is tied low in the RTL, so it is driven by a tie cell, directly
# or through port buffers. The last buffer is moved onto the chain and the
# tie goes once nothing else uses it.
proc connect_scan_out {term source} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set upstream [$input getNet]
    set upstream_driver [$upstream getFirstOutput]
    if {$upstream_driver eq "NULL" || [string match TIE* [[[$upstream_driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $source
      if {$upstream_driver ne "NULL" && [llength [$upstream getITerms]] == 1} {
        odb::dbInst_destroy [$upstream_driver getInst]
        odb::dbNet_destroy $upstream
      }
      return
    }
    if {[llength [$upstream getITerms]] != 2} {
      error "scan stitch: [$term getName] is driven through a buffer tree with other loads"
    }
    set driver $upstream_driver
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]] || [llength [$net getITerms]] != 1} {
      error "scan stitch: [$term getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set name [string map {[ "" ] ""} [$term getName]]
  set buffer [odb::dbInst_create $block $::buffer_master ${name}_buffer]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_near $buffer $term
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# stitching
# Each chain takes a vertical stripe of equal flop count, runs down its west
# half and back up its east half, so that both ends lie at the port's edge.
set chains {}
set net_count 0
dict for {domain bits} $chain_ports {
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set count [llength $flops]
  set stripes [llength $bits]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set bit [lindex $bits $stripe]
    set in_term [$block findBTerm "scan_in\[$bit\]"]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: no port scan_in\[$bit\] or scan_out\[$bit\]"
    }
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set members [lrange $flops $first $last]
    set half [expr {([llength $members] + 1) / 2}]
    set y_values [lmap flop $members {lindex $flop 1}]
    set middle [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
    set from_top [expr {[lindex [pin_center $in_term] 1] >= $middle}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] $from_top] \
      [snake [lrange $members $half end] [expr {!$from_top}]]]

    set previous [scan_in_net $in_term]
    set position [pin_center $in_term]
    set wire 0
    set names {}
    foreach flop $order {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_stage_[incr net_count]]
        [$inst findITerm QN] connect $previous
      }
      set wire [expr {$wire + [distance $position $flop]}]
      set position $flop
      lappend names [plain_name $inst]
    }
    connect_scan_out $out_term $previous
    set wire [expr {$wire + [distance $position [pin_center $out_term]]}]
    lappend chains [list $bit $domain $names [ord::dbu_to_microns $wire]]
  }
}

# leftovers on the tie
set left [lmap iterm [$tie_net getITerms] {
  if {[$iterm getInst] eq $tie_inst} continue
  plain_name [$iterm getInst]
}]
if {[llength $left]} {
  error "scan stitch: [llength $left] pins left on scan_tie_low: [lrange $left 0 9]"
}
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy $tie_net

set expected [llength [concat {*}[dict values $chain_ports]]]
if {[llength $chains] != $expected} {
  error "scan stitch: [llength $chains] chains stitched, $expected expected"
}

# No synchronizer first stage may end a chain. They are not scan flops, so
# this only guards the replacement list.
set file [open [build_path sync_first_stage.txt]]
set first_stages [split [string trim [read $file]] \n]
close $file
foreach chain $chains {
  if {[lindex [lindex $chain 2] end] in $first_stages} {
    error "scan stitch: chain [lindex $chain 0] ends on synchronizer stage [lindex [lindex $chain 2] end]"
  }
}

# chain report
set file [open [report_path scan_chains.txt] w]
puts $file "level $::level"
foreach chain $chains {
  lassign $chain bit domain names wire
  puts $file [format "chain %d in scan_in\[%d\] out scan_out\[%d\] domain %s length %d wire_um %.1f" \
    $bit $bit $bit $domain [llength $names] $wire]
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
foreach chain $chains {
  lassign $chain bit domain names wire
  puts [format "scan chain %2d on %-8s %5d flops %8.1f um" $bit $domain [llength $names] $wire]
}
