name,figure,value
hru_lane,bench_stream_end_ns,28572
hru_lane,bench_stream_start_ns,18925
hru_lane,bench_vector_cycles,1859
hru_lane,cell_area_um2,4278.46
hru_lane,core_area_um2,13477.1
hru_lane,die_area_um2,13834.7
hru_lane,excepted_endpoints,0
hru_lane,exceptions,2
hru_lane,hold_slack_ns,0.017357
hru_lane,period_ns,1.04
hru_lane,power_mw,66.08
hru_lane,setup_slack_ns,0.062553
hru_lane,synth_cells,26322
hru_lane,timed_endpoints,19096
hru_lane,wire_length_um,165936
