source flow/$::env(LEVEL)/setup.tcl
load_stage 4_cts.odb
read_kit_libs
set_wire_parasitics
set_flow_dont_use

# Shift is repaired in a session of its own, ahead of operation, because
# OpenSTA adds each SDC read to the constraints already loaded: the
# operational exceptions on the scan pins would hide them here. Its scan
# paths are short wires between neighbouring flops, often across gated and
# free branches of the tree, so they are the shortest paths of the design.
# The test clock's setup has ten times the period.

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so with scan_en held the registers behind the gates
# would be left untimed here. The enable is left free instead, which times
# both the scan and the functional inputs of every flop.
#
# This session's setup is the test clock's, ten times the period, so a
# delay cell that it adds on an operational path costs nothing here. Hold
# at the registers' functional inputs is left to the operational session,
# which repairs it against operation's setup: in run T30 this session's
# repair put an HB4 (102.9 ps at SS) on desc_data[12]_reg's output ahead of
# both its scan delay cell and the operational buffer behind it, and the
# final stage's worst path (-89.7 ps) ran through it.
proc read_shift_constraints {} {
  read_constraints shift
  unset_case_analysis [get_ports scan_en]
  set data_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
  if {![llength $data_pins]} {
    error "no register data pins to leave to the operational session"
  }
  set_false_path -hold -to $data_pins
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_shift_constraints
report_timing_summary [report_path cts_shift_timing.txt]

# scan inputs of their own
# A flop's output often drives the next flop's scan input and functional
# logic on one net. Each scan input that misses hold first gets a delay
# cell of its own, so that the delay cells that follow slow the scan path
# alone and never an operational path through the same driver.

proc isolate_scan_inputs {threshold} {
  set isolated 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $threshold} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    set name [string map {/ _ . _ [ _ ] _} [get_full_name $pin]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
      -buffer_name scan_hold_$name -net_name scan_hold_net_$name
    incr isolated
  }
  puts "scan inputs given a delay cell of their own: $isolated"
}

# The resizer places each new cell legally, so the placer is set up first.
detailed_placement
isolate_scan_inputs $hold_margin

# long scan hops
# The ring chain's scan inputs miss hold by about 300 ps, the ring clock's
# uncertainty, and the resizer adds about one delay cell to an input in each
# of its passes. Each input that misses by more than 100 ps gets a chain of
# HB4 cells in front, one for each 36 ps (their delay at the fast corner),
# and the resizer then repairs the rest.
set chained 0
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack >= -100.0} continue
  set name [string map {/ _ . _ [ _ ] _} [get_full_name $pin]]
  set count [expr {int(ceil(($hold_margin - $slack) / 36.0)) - 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
      -buffer_name scan_delay_${name}_$index -net_name scan_delay_net_${name}_$index
  }
  incr chained
}
puts "scan inputs given a delay chain: $chained"
detailed_placement

# hold with routed wires
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
read_shift_constraints
report_timing_summary [report_path grt_shift_timing.txt]
repair_timing -hold -hold_margin $hold_margin

# The resizer leaves alone a scan input that shares its driver with
# operational loads, and routed wires can take one below zero that was
# above the margin on placement estimates (run T9: ten ingress scan inputs
# at -35 ps). Those are isolated too before the second pass.
if {[sta::worst_slack -min] < 0} {
  isolate_scan_inputs 0
  detailed_placement
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
read_shift_constraints
report_timing_summary [report_path grt_shift_repaired_timing.txt]
save_stage 5_1_shift.odb
