source flow/hru_lane/setup.tcl
load_stage 3_place.odb
read_kit_libs
read_sdc constraints/hru_lane.func.sdc
set_wire_parasitics
set_flow_dont_use

# clock tree
# The tree is built on M5 wires from BUFx12 and BUFx4 cells. The read side and
# the two set clocks hang off their clock gates, which the builder treats as
# branch points and balances against the free clock.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The constraints are read again once the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints func

repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_constraints func

report_timing_summary [report_path cts_timing.txt]
report_cells [report_path cts_cells.txt]
report_clock_skew > [report_path cts_skew.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path cts_drv.txt]

save_stage 4_cts.odb
