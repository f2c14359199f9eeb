source flow/hru/setup.tcl
load_stage 3_place.odb
read_kit_libs
read_sdc constraints/hru.func.sdc
set_wire_parasitics
set_flow_dont_use
set block [ord::get_db_block]

# macro clocks
# The tree builder balances macros as one group against the read-side clock
# gate, so it clocked the lanes' registers 325 ps before the top's and the
# SRAMs before the registers that drive their inputs. Both are taken off the
# clock for the build and hung on the register tree afterwards.
set masks [find_instances {u_mask_store.gen_slot\[*\].u_sram.u_macro}]
if {[llength $masks] != 4} {
  error "expected 4 mask SRAMs, found [llength $masks]"
}
set lanes [find_instances {u_lane[0-3]}]
foreach inst [concat $masks $lanes] {
  [$inst findITerm clk] disconnect
}

# The gaps between the lanes hold no rows, but the tree builder takes them
# for channels and put its branch points there, which legalization then
# moved by up to 130 um. One hard blockage over the row of lanes keeps the
# tree in the band and the west column.
set lane_boxes [lmap lane $lanes {$lane getBBox}]
set lane_blockage [odb::dbBlockage_create $block \
  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]]

# The read-side clock gate's branch is built on its own, from the gate's
# output, after the free branch. Built together, the tree builder balanced
# the two by delay buffers at the free branch's root and left the free
# registers 80 to 160 ps after the gated ones (run T8).
set gates [find_instances {u_read_gate.u_cell}]
if {[llength $gates] != 1} {
  error "expected one read-side clock gate, found [llength $gates]"
}
set gate_clock [[lindex $gates 0] findITerm CLK]
set root_net [$gate_clock getNet]
set gated_net [[[lindex $gates 0] findITerm GCLK] getNet]
$gate_clock disconnect

# clock tree
set tree_args {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable -dont_use_dummy_load}
clock_tree_synthesis {*}$tree_args
$gate_clock connect $root_net
reset_cts_config
clock_tree_synthesis {*}$tree_args -clk_nets [list [$gated_net getName]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The repair's own wire limit comes from the M5 estimate (173 um), but the
# router takes the clock nets partly on lower layers. A repeater 179 um from
# its eleven leaf buffers read 226 ps of slew here and 318 ps routed against
# the limit of 320 ps (run T24), so the wires are held to 120 um.
repair_clock_nets -max_wire_length 120
detailed_placement
estimate_parasitics -placement

# A new buffer beside a clock sink takes the sink off its net and drives it
# alone. The caller connects its input.
proc clock_buffer {master name sink_iterm x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {[$sink_iterm getNet] ne "NULL"} {
    $sink_iterm disconnect
  }
  $sink_iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc nearest_leaf {leaves x y} {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  return [list $best $best_distance]
}

# distant sinks
# The sparse ring clock's leaves can take a register far from the rest of
# their cluster. The ring reset synchronizer sits by its pin, about 70 um
# from its leaf, and that wire broke the clock slew limit. The registers
# over 30 um from a leaf are grouped by the quadrant they lie in, seen from
# the leaf, and each group gets one buffer at its centre, driven from the
# leaf's input, so its registers stay at the leaf's level of the tree. A
# buffer for each register, all on the leaf's input net, put up to 14 long
# branches on one net and left 21 of them over the slew limit (run T12).
# The repeaters that repair_clock_nets puts on long tree wires count as
# drivers too. Left out, dist_data[127]_reg stayed on a branch net above
# the leaves, driven by such a repeater 62 um away beside 13 leaf buffers,
# and its clock pin read 147.9 ps at TT against sign-off's 60 ps (run T31).
set far_limit [ord::microns_to_dbu 30.0]
set far_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match wire* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential]} continue
    lassign [$sink getLocation] sink_x sink_y
    if {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y) <= $far_limit} continue
    set key [list [$inst getName] [expr {$sink_x >= $leaf_x}] [expr {$sink_y >= $leaf_y}]]
    dict lappend far_groups $key $iterm
  }
}
set far_sinks 0
set group_index 0
dict for {key iterms} $far_groups {
  set leaf [$block findInst [lindex $key 0]]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set count [llength $iterms]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set name far_[incr group_index]_[$leaf getName]
  set buffer [clock_buffer [$leaf getMaster] $name [lindex $iterms 0] $centre_x $centre_y]
  set group_net [[$buffer findITerm Y] getNet]
  foreach iterm [lrange $iterms 1 end] {
    $iterm disconnect
    $iterm connect $group_net
  }
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  puts [format "%d registers beyond 30 um of %s clocked by %s" $count [$leaf getName] [$buffer getName]]
  incr far_sinks $count
}
puts "distant clock sinks: $far_sinks in [dict size $far_groups] groups"

# Each SRAM gets a buffer of its own beside the nearest leaf buffer of the
# free clock, driven from the same net, so it is clocked at the level of the
# registers around it. Joining the leaf net itself would load it with a long
# wire and delay its registers.
proc free_clock_leaf {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set drives_register 0
  foreach iterm [[$output getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
    }
  }
  if {!$drives_register} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [free_clock_leaf $inst]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the free clock"
}
foreach inst $masks {
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_leaf $leaves $pin_x $pin_y] best best_distance
  set name [string map {. _ [ _ ] _} [plain_name $inst]]
  set buffer [clock_buffer [$best getMaster] $name [$inst findITerm clk] [expr {$pin_x + 2000}] $pin_y]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  puts [format "%s clocked beside %s, %.1f um away" [plain_name $inst] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Each lane gets a buffer driven from the tree net, among the nearest leaf
# buffer's ancestors, that brings the lane's registers closest to the mean
# arrival at the top's registers. The arrival at the lane's clock pin leaves
# out the lane's own tree, so the pin is aimed earlier by the mean latency
# of the lane's registers, which the lane's view session writes beside its
# views.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc tree_ancestors {inst} {
  set nets {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc lane_insertion {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp {mean_register_latency_ps ([0-9.]+)} $text -> insertion]} {
    error "no mean register latency in $file_name"
  }
  return $insertion
}

# where a net is driven from: its driving cell, or its port
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  if {![llength [$net getBTerms]]} {
    error "[$net getName] has no driver"
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connects a buffer's input to a tree net through repeaters, one for each
# 60 um of the path, which runs upright from the net's source and then
# across to the buffer, or across first if asked. The lanes' buffers sit on
# the band's lower edge, 12 to 204 um from the net that they need (run T12),
# and lane 3's input slew was 354 ps on one wire (run T12-F).
set repeater_span [ord::microns_to_dbu 60.0]
proc connect_repeated {buffer net {first upright}} {
  set block [ord::get_db_block]
  lassign [net_source $net] source_x source_y
  lassign [$buffer getLocation] x y
  set rise [expr {$y - $source_y}]
  set run [expr {$x - $source_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int(ceil(double($length) / $::repeater_span)) - 1}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$first eq "across"} {
      if {$along <= abs($run)} {
        set point_x [expr {$source_x + ($run < 0 ? -$along : $along)}]
        set point_y $source_y
      } else {
        set point_x $x
        set point_y [expr {$source_y + ($rise < 0 ? -1 : 1) * ($along - abs($run))}]
      }
    } elseif {$along <= abs($rise)} {
      set point_x $source_x
      set point_y [expr {$source_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set point_x [expr {$source_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set point_y $y
    }
    set name [$buffer getName]_rep$index
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {int($point_x)}] [expr {int($point_y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
  }
  [$buffer findITerm A] connect $net
  return $repeaters
}

proc disconnect_repeated {buffer repeaters} {
  [$buffer findITerm A] disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

set insertion [lane_insertion [file dirname [dict get $block_libs slow]]/hru_lane_clock.txt]
set lane_buffers [dict create]
foreach lane $lanes {
  set pin_box [[$lane findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict set lane_buffers [plain_name $lane] [clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
    [plain_name $lane] [$lane findITerm clk] $pin_x [expr {$pin_y + 3000}]]
}

# root delay
# The lanes' pins stand on the band's lower edge, 60 to 250 um east of the
# clock port, and each lane's own tree takes about 250 ps to its registers'
# mean. From the tree's root net the farthest pin was reached at 222 ps at
# the earliest, through two repeaters, while the top's registers averaged
# 371 ps, so lanes 1 to 3 were clocked 28 to 101 ps after the top's
# registers, and flat timing's mean arrival, from which the port budgets
# count, moved 33 ps later than the top's (run T13). The top's tree is
# therefore started later: buffers are put in a chain between the root net
# and the tree's first buffer and the read-side clock gate, one at a time,
# until the top's mean arrival reaches the latest lane's earliest arrival
# plus the lanes' insertion, and each lane that is then early gets delay
# buffers of its own.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
  error "the tree has no root buffer clkbuf_0_clk"
}
set root_net [[$root_buffer findITerm A] getNet]
# repair_clock_nets can put repeaters on the long wire from the clock port
# to the root buffer (the four-stage scaling pipeline's placement), which
# leaves the gate on the port's net, ahead of them. The gate is moved to the
# root buffer's input net, so that both branches start at one point.
if {[[$gate_clock getNet] getName] ne [$root_net getName]} {
  puts "read-side clock gate moved from [[$gate_clock getNet] getName] to the root net [$root_net getName]"
  $gate_clock disconnect
  $gate_clock connect $root_net
}
# Every lane is fed from the root net through its repeaters, all four at
# once, so that the root net carries its final load while it is measured.
# Tapped from the chain instead, the lanes' wires slowed the chain, and the
# top's mean arrival moved 64 ps later than it was measured (first attempt
# of run T14).
dict for {name buffer} $lane_buffers {
  connect_repeated $buffer $root_net
}
estimate_parasitics -placement
set earliest_lane 0.0
dict for {name buffer} $lane_buffers {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "%s from the root net %s: %.1f ps at the earliest" $name [$root_net getName] $arrival]
  set earliest_lane [expr {max($earliest_lane, $arrival)}]
}
set mean_arrival [mean_register_arrival]
set needed [expr {$earliest_lane + $insertion}]
puts [format "mean register arrival %.1f ps, lane insertion %.1f ps, needed %.1f ps" \
  $mean_arrival $insertion $needed]
lassign [$root_buffer getLocation] root_x root_y
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_sinks [list [$root_buffer findITerm A] $gate_clock]
set feed $root_net
set stage 0
while {$mean_arrival < $needed - 5.0} {
  if {[incr stage] > 12} {
    error "twelve root delay buffers leave the mean arrival at $mean_arrival ps, short of $needed ps"
  }
  set chain_buffer [odb::dbInst_create $block $chain_master clkbuf_root_delay_$stage]
  set chain_net [odb::dbNet_create $block clknet_root_delay_$stage]
  $chain_net setSigType CLOCK
  [$chain_buffer findITerm A] connect $feed
  [$chain_buffer findITerm Y] connect $chain_net
  $chain_buffer setLocation [expr {$root_x - $stage * [ord::microns_to_dbu 1.0]}] $root_y
  $chain_buffer setPlacementStatus PLACED
  foreach sink $chain_sinks {
    $sink disconnect
    $sink connect $chain_net
  }
  set feed $chain_net
  estimate_parasitics -placement
  set mean_arrival [mean_register_arrival]
  puts [format "root delay buffer %d: mean register arrival %.1f ps" $stage $mean_arrival]
}

# Each lane that is early gets delay buffers of the chain's kind ahead of
# its clock buffer, one at a time, until it is within half a stage of its
# target.
set target [expr {$mean_arrival - $insertion}]
puts [format "mean register arrival %.1f ps, lane insertion %.1f ps, lane pin target %.1f ps" \
  $mean_arrival $insertion $target]
set half_stage 13.0
dict for {name buffer} $lane_buffers {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set count 0
  lassign [$buffer getLocation] buffer_x buffer_y
  while {$arrival < $target - $half_stage} {
    if {[incr count] > 8} {
      error "eight delay buffers leave $name at $arrival ps, short of $target ps"
    }
    set delay [odb::dbInst_create $block $chain_master clkbuf_${name}_delay_$count]
    set delay_net [odb::dbNet_create $block clknet_${name}_delay_$count]
    $delay_net setSigType CLOCK
    set feed_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $feed_net
    [$delay findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    $delay setLocation [expr {$buffer_x - $count * [ord::microns_to_dbu 1.0]}] $buffer_y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  }
  puts [format "%s clocked from %s through its repeaters and %d delay buffers, arrival %.1f ps against %.1f" \
    $name [$root_net getName] $count $arrival $target]
}

# port registers
# A register on a port path must be clocked within 5% of the period of the
# mean arrival. In run T12 the ingress stream's registers hung on long
# leaf nets from two branch buffers and were 19 to 37 ps late here and up
# to 66 ps late after routing; none was moved, because the lookup of their
# names (with brackets) failed. Routing moved every port register 0 to 29
# ps later against the mean, the latest ones most. So the late ones, by 5
# ps or more, are moved to a buffer for each leaf at their centre, and the
# buffers of each branch to a branch buffer at their centre. It is fed
# through a repeater each 60 um from a tree net, chosen among the branch's
# ancestors to bring its registers closest to 10 ps before the mean. With no
# repeaters, a branch buffer at the registers' centre hung a wire of about
# 100 um on a net near the root, which made the rest of the tree 25 to 45
# ps later (first attempt of run T13), and one beside the tree net drove
# u_egress.vector_done_reg's buffer 227 um away, so that the register lay 3
# ps after the mean at SS here, 22 ps after it at FF and 39.6 ps after it
# in sign-off (run T26). A second round takes the registers that the first
# one left late.
proc register_arrival {cells} {
  set total 0.0
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $cells]}]
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc port_register_cells {} {
  set data_inputs [get_ports {in_valid in_data[*] in_first in_last in_hdr[*] out_ready}]
  set data_outputs [get_ports {in_ready out_valid out_data[*] out_addr[*] out_last}]
  set port_cells [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set port_cells [get_full_name $cell] $cell
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set port_cells [get_full_name $cell] $cell
  }
  if {[dict size $port_cells] < 400} {
    error "only [dict size $port_cells] port registers found"
  }
  return $port_cells
}

# the spread of the port registers' clock arrivals against the mean
proc report_port_registers {label} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  set earliest {}
  set latest {}
  set late 0
  set early 0
  dict for {cell_name cell} [port_register_cells] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set offset [expr {[register_arrival [list $cell]] - $mean}]
    if {$earliest eq {} || $offset < $earliest} { set earliest $offset }
    if {$latest eq {} || $offset > $latest} { set latest $offset }
    if {$offset >= 5.0} { incr late }
    if {$offset <= -20.0} { incr early }
  }
  puts [format "%s: port registers %+.1f to %+.1f ps against the mean %.1f ps, %d of them 5 ps late or more, %d 20 ps early or more" \
    $label $earliest $latest $mean $late $early]
}

set branch_count 0
foreach round {1 2} {
  estimate_parasitics -placement
  set mean_arrival [mean_register_arrival]
  set register_target [expr {$mean_arrival - 10.0}]
  set late [dict create]
  dict for {cell_name cell} [port_register_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[register_arrival [list $cell]] - $mean_arrival < 5.0} continue
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    # a register that the first round moved stays where it was put
    if {[string match clkbuf_port* [$leaf getName]]} continue
    dict lappend late [$leaf getName] $cell
  }

  # one buffer for each leaf's late registers, grouped by the leaf's parent net
  set branches [dict create]
  dict for {leaf_name cells} $late {
    set leaf [$block findInst $leaf_name]
    set insts [lmap cell $cells {sta::sta_to_db_inst $cell}]
    lassign [centre $insts] x y
    set buffer [clock_buffer [$leaf getMaster] port${round}_$leaf_name [[lindex $insts 0] findITerm CLK] \
      $x [expr {$y + 540}]]
    set group_net [[$buffer findITerm Y] getNet]
    foreach inst [lrange $insts 1 end] {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $group_net
    }
    set parent [[$leaf findITerm A] getNet]
    dict lappend branches [$parent getName] [list $buffer $cells]
  }

  dict for {parent_name members} $branches {
    set parent [$block findNet $parent_name]
    set group_buffers [lmap member $members {lindex $member 0}]
    set cells [concat {*}[lmap member $members {lindex $member 1}]]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
      clkbuf_port_branch_[incr branch_count]]
    set trunk_net [odb::dbNet_create $block clknet_port_branch_$branch_count]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    $trunk setPlacementStatus PLACED
    foreach group_buffer $group_buffers {
      [$group_buffer findITerm A] connect $trunk_net
    }
    # the candidates stop at the first driver that is no buffer, such as a
    # clock gate, so that no register leaves its gate
    set candidates [list $parent]
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend candidates {*}[tree_ancestors [$driver getInst]]
    }
    # The repeaters run along the band first and then down the column,
    # since the lanes fill the space between.
    lassign [centre $group_buffers] x y
    $trunk setLocation $x [expr {$y + 540}]
    set chosen {}
    set chosen_error {}
    foreach tap $candidates {
      set repeaters [connect_repeated $trunk $tap across]
      estimate_parasitics -placement
      set arrival [register_arrival $cells]
      disconnect_repeated $trunk $repeaters
      set error [expr {abs($arrival - $register_target)}]
      if {$chosen_error eq {} || $error < $chosen_error} {
        set chosen $tap
        set chosen_error $error
        set chosen_arrival $arrival
      }
      if {$arrival < $register_target} break
    }
    set repeaters [connect_repeated $trunk $chosen across]
    puts [format "round %d: %d port registers under %s on %d buffers, clocked from %s through %d repeaters, about %.1f ps against %.1f" \
      $round [llength $cells] $parent_name [llength $group_buffers] [$chosen getName] [llength $repeaters] $chosen_arrival $register_target]
  }
  puts "round $round: port registers moved: [tcl::mathop::+ 0 {*}[lmap cells [dict values $late] {llength $cells}]] on [dict size $late] leaves"
}

# early port registers
# In run T18 the port registers stood up to 61 ps before the mean here and
# up to 56.6 ps at sign-off, outside its window of 5% of the period (83 of
# 442). Each leaf's registers that are 20 ps early or more are moved
# behind a buffer of their own on the leaf's net, which adds a buffer's
# delay, and a second round adds another where they are still early.
foreach round {1 2} {
  estimate_parasitics -placement
  set mean_arrival [mean_register_arrival]
  set early [dict create]
  dict for {cell_name cell} [port_register_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[register_arrival [list $cell]] - $mean_arrival > -20.0} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend early [$net getName] $inst
  }
  dict for {net_name insts} $early {
    set net [$block findNet $net_name]
    lassign [centre $insts] x y
    set buffer [clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] early${round}_$net_name \
      [[lindex $insts 0] findITerm CLK] $x [expr {$y + 540}]]
    [$buffer findITerm A] connect $net
    set group_net [[$buffer findITerm Y] getNet]
    foreach inst [lrange $insts 1 end] {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $group_net
    }
  }
  puts "round $round: early port registers moved: [tcl::mathop::+ 0 {*}[lmap insts [dict values $early] {llength $insts}]] on [dict size $early] leaf nets"
}
report_port_registers "after the moves"

detailed_placement
odb::dbBlockage_destroy $lane_blockage

# The constraints are read again once the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints func
report_timing_summary [report_path cts_timing_before_repair.txt]

# Hold at the ring clock's 300 ps uncertainty takes most of the delay
# cells here.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20

# With the early port registers moved, the first hold pass stopped with
# RSZ-0064 and the ring node's outputs at -99.3 ps (ring clock, 300 ps of
# uncertainty); a second pass mended them with 65 more delay cells.
estimate_parasitics -placement
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 20
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_constraints func

report_timing_summary [report_path cts_timing.txt]
report_cells [report_path cts_cells.txt]
report_clock_skew > [report_path cts_skew.txt]
report_port_registers "after repair"

set clk_period 1000
read_constraints func
report_timing_summary [report_path cts_timing_1000.txt]

save_stage 4_cts.odb
