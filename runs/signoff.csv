name,figure,value
hru,bench_stream_end_ns,28572
hru,bench_stream_start_ns,18925
hru,bench_vector_cycles,1859
hru,cell_area_um2,6839.39
hru,core_area_um2,70898.5
hru,die_area_um2,71881.3
hru,excepted_endpoints,7829
hru,exceptions,15
hru,hold_slack_ns,0.00963
hru,max_delays_ns,15.432
hru,period_ns,1.04
hru,power_mw,310.867
hru,setup_slack_ns,0.02093
hru,synth_cells,43323
hru,timed_endpoints,23288
hru,wire_length_um,299925
hru_1000,bench_stream_end_ns,28200
hru_1000,bench_stream_start_ns,18924
hru_1000,bench_vector_cycles,1859
hru_1000,cell_area_um2,6839.39
hru_1000,core_area_um2,70898.5
hru_1000,die_area_um2,71881.3
hru_1000,eco_touched_pct,0.0104432
hru_1000,excepted_endpoints,7829
hru_1000,exceptions,15
hru_1000,hold_slack_ns,0.00963
hru_1000,max_delays_ns,15.376
hru_1000,period_ns,1
hru_1000,power_mw,316.993
hru_1000,setup_slack_ns,0.007729
hru_1000,synth_cells,43323
hru_1000,timed_endpoints,23288
hru_1000,wire_length_um,299925
hru_lane,bench_stream_end_ns,28572
hru_lane,bench_stream_start_ns,18925
hru_lane,bench_vector_cycles,1859
hru_lane,cell_area_um2,4116.77
hru_lane,core_area_um2,13250.3
hru_lane,die_area_um2,13604.9
hru_lane,excepted_endpoints,4452
hru_lane,exceptions,3
hru_lane,hold_slack_ns,0.01022
hru_lane,period_ns,1.04
hru_lane,power_mw,66.1154
hru_lane,setup_slack_ns,0.057835
hru_lane,synth_cells,26322
hru_lane,timed_endpoints,14644
hru_lane,wire_length_um,179857
hru_lane_1000,bench_stream_end_ns,28200
hru_lane_1000,bench_stream_start_ns,18924
hru_lane_1000,bench_vector_cycles,1859
hru_lane_1000,cell_area_um2,4116.77
hru_lane_1000,core_area_um2,13250.3
hru_lane_1000,die_area_um2,13604.9
hru_lane_1000,eco_touched_pct,0
hru_lane_1000,excepted_endpoints,4452
hru_lane_1000,exceptions,3
hru_lane_1000,hold_slack_ns,0.01022
hru_lane_1000,period_ns,1
hru_lane_1000,power_mw,67.3676
hru_lane_1000,setup_slack_ns,0.035834
hru_lane_1000,synth_cells,26322
hru_lane_1000,timed_endpoints,14644
hru_lane_1000,wire_length_um,179857
