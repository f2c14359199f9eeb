name,figure,value
hru,bench_stream_end_ns,28568
hru,bench_stream_start_ns,18925
hru,bench_vector_cycles,1859
hru,cell_area_um2,5233.53
hru,core_area_um2,67842.5
hru,die_area_um2,68816
hru,excepted_endpoints,4520
hru,exceptions,15
hru,hold_slack_ns,0.000412
hru,max_delays_ns,15.432
hru,period_ns,1.04
hru,power_mw,303.877
hru,setup_slack_ns,0.005768
hru,synth_cells,34946
hru,timed_endpoints,13361
hru,wire_length_um,245267
hru_1000,bench_stream_end_ns,28196
hru_1000,bench_stream_start_ns,18924
hru_1000,bench_vector_cycles,1859
hru_1000,cell_area_um2,5233.53
hru_1000,core_area_um2,67842.5
hru_1000,die_area_um2,68816
hru_1000,eco_touched_pct,0.530783
hru_1000,excepted_endpoints,4520
hru_1000,exceptions,15
hru_1000,hold_slack_ns,0.000412
hru_1000,max_delays_ns,15.376
hru_1000,period_ns,1
hru_1000,power_mw,309.742
hru_1000,setup_slack_ns,0.006034
hru_1000,synth_cells,34946
hru_1000,timed_endpoints,13361
hru_1000,wire_length_um,245267
hru_lane,bench_stream_end_ns,28568
hru_lane,bench_stream_start_ns,18925
hru_lane,bench_vector_cycles,1859
hru_lane,cell_area_um2,4117.19
hru_lane,core_area_um2,13250.3
hru_lane,die_area_um2,13604.9
hru_lane,excepted_endpoints,4452
hru_lane,exceptions,3
hru_lane,hold_slack_ns,0.011252
hru_lane,period_ns,1.04
hru_lane,power_mw,66.1468
hru_lane,setup_slack_ns,0.06892
hru_lane,synth_cells,26322
hru_lane,timed_endpoints,14644
hru_lane,wire_length_um,179522
hru_lane_1000,bench_stream_end_ns,28196
hru_lane_1000,bench_stream_start_ns,18924
hru_lane_1000,bench_vector_cycles,1859
hru_lane_1000,cell_area_um2,4117.19
hru_lane_1000,core_area_um2,13250.3
hru_lane_1000,die_area_um2,13604.9
hru_lane_1000,eco_touched_pct,0
hru_lane_1000,excepted_endpoints,4452
hru_lane_1000,exceptions,3
hru_lane_1000,hold_slack_ns,0.011252
hru_lane_1000,period_ns,1
hru_lane_1000,power_mw,67.4
hru_lane_1000,setup_slack_ns,0.037206
hru_lane_1000,synth_cells,26322
hru_lane_1000,timed_endpoints,14644
hru_lane_1000,wire_length_um,179522
