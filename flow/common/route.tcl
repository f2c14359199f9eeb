source flow/$::env(LEVEL)/setup.tcl
load_stage 5_1_shift.odb
read_kit_libs
set_wire_parasitics
set_flow_dont_use

# global route
# Clock nets stay on M4 and above, where the SRAM pins are, to keep their
# resistance low. The stock 0.25 adjustment leaves room for the detailed
# router on every layer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [report_path grt_congestion.rpt]
estimate_parasitics -global_routing
read_constraints func
report_timing_summary [report_path grt_timing.txt]

# repair with routed wires
# Slew is repaired with the level's margin and capacitance with a 20%
# margin, because extracted wires left 78 pins of the lane up to 0.347 ns
# against the 0.32 ns limit without a margin.
# Hold is repaired with a margin at both corners, because the detailed
# router and extraction still move the fast corner by a few picoseconds.
repair_design -slew_margin $slew_margin -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$reroute_args \
  -congestion_report_file [report_path grt_congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
read_constraints func

report_timing_summary [report_path grt_repaired_timing.txt]
report_cells [report_path grt_cells.txt]
save_stage 5_1_grt.odb
