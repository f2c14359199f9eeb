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

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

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
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set name [string map {. _ [ _ ] _} [plain_name $inst]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {$pin_x + 2000}] [expr {$pin_y}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked beside %s, %.1f um away" [plain_name $inst] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# Each lane gets a buffer driven from the tree net, among the nearest leaf
# buffer's ancestors, that brings the lane's registers closest to the mean
# arrival at the top's registers. The lane's view gives its pin arrival with
# its own insertion delay included.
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

set target [mean_register_arrival]
puts [format "mean register arrival %.1f ps" $target]
foreach lane $lanes {
  set pin_box [[$lane findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  set name [plain_name $lane]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$lane findITerm clk] connect $net
  $buffer setLocation $pin_x [expr {$pin_y + 3000}]
  $buffer setPlacementStatus PLACED

  # the ancestors run from the leaf towards the root, so arrival falls
  set chosen {}
  set chosen_error {}
  foreach tap [tree_ancestors $best] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$chosen_error eq {} || $error < $chosen_error} {
      set chosen $tap
      set chosen_error $error
      set chosen_arrival $arrival
    }
    if {$arrival < $target} break
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  puts [format "%s clocked from %s, arrival %.1f ps against %.1f" $name [$chosen getName] $chosen_arrival $target]
}
detailed_placement
odb::dbBlockage_destroy $lane_blockage

# The constraints are read again once the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/hru.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary [report_path cts_timing_before_repair.txt]

# Hold at the ring clock's 300 ps uncertainty takes most of the delay
# cells here.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_timing_summary [report_path cts_timing.txt]
report_cells [report_path cts_cells.txt]
report_clock_skew > [report_path cts_skew.txt]

set clk_period 1000
read_sdc constraints/hru.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary [report_path cts_timing_1000.txt]

save_stage 4_cts.odb
