source flow/$::env(LEVEL)/setup.tcl
load_stage 5_1_grt.odb

# detailed route
# ASAP7's technology file has no antenna rules, so no diodes are inserted.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc [report_path route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [report_path route_antennas.txt]

set violations [detailed_route_num_drvs]
set file [open [report_path route_summary.txt] w]
puts $file "router_violations $violations"
close $file
if {$violations > 0} {
  puts "warning: $violations routing violations left, see [report_path route_drc.rpt]"
}

save_stage 5_2_route.odb
