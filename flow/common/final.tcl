source flow/$::env(LEVEL)/setup.tcl
load_stage 5_2_route.odb

# fill
# Filler and decap cells take the empty sites. Their only metal is the M1
# rails, so the routed wires are not disturbed.
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
save_stage 6_final.odb

write_def [build_path 6_final.def]
write_netlist [build_path 6_final.v]

# timing with extracted wires
# The extraction is read back into each corner. Extracted into the session
# with both corners loaded, it left the report 100 ps more hopeful than
# sign-off (run L7).
read_kit_libs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [build_path 6_final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [build_path 6_final.spef]
}
read_constraints func
report_timing_summary [report_path final_timing.txt]
report_cells [report_path final_cells.txt]
report_clock_skew > [report_path final_skew.txt]
