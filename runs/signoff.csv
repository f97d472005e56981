name,figure,value
asof_dist,bench_latency_cycles,10
asof_dist,bench_ops_per_kcycle,8000
asof_dist,cell_area_um2,3180.09
asof_dist,core_area_um2,5026.25
asof_dist,die_area_um2,5341.3
asof_dist,excepted_endpoints,0
asof_dist,exceptions,1
asof_dist,hold_slack_ns,0.009122
asof_dist,period_ns,1.111
asof_dist,power_mw,11.234
asof_dist,setup_slack_ns,0.01033
asof_dist,synth_cells,14750
asof_dist,timed_endpoints,21080
asof_dist,wire_length_um,182969
asof_engine,bench_latency_cycles,10
asof_engine,bench_ops_per_kcycle,8000
asof_engine,cell_area_um2,1228.58
asof_engine,core_area_um2,59443.8
asof_engine,die_area_um2,59982.6
asof_engine,excepted_endpoints,2738
asof_engine,exceptions,10
asof_engine,hold_slack_ns,0.012414
asof_engine,max_delays_ns,16.111
asof_engine,period_ns,1.111
asof_engine,power_mw,564.1
asof_engine,setup_slack_ns,0.040603
asof_engine,synth_cells,5279
asof_engine,timed_endpoints,11197
asof_engine,wire_length_um,120993
asof_engine_eco,bench_latency_cycles,10
asof_engine_eco,bench_ops_per_kcycle,8000
asof_engine_eco,cell_area_um2,1228.58
asof_engine_eco,core_area_um2,59443.8
asof_engine_eco,die_area_um2,59982.6
asof_engine_eco,excepted_endpoints,2738
asof_engine_eco,exceptions,10
asof_engine_eco,hold_slack_ns,0.010067
asof_engine_eco,max_delays_ns,16.111
asof_engine_eco,period_ns,1.111
asof_engine_eco,power_mw,564.108
asof_engine_eco,setup_slack_ns,0.040603
asof_engine_eco,synth_cells,5279
asof_engine_eco,timed_endpoints,11213
asof_engine_eco,wire_length_um,120993
asof_lane,bench_latency_cycles,10
asof_lane,bench_ops_per_kcycle,8000
asof_lane,cell_area_um2,3926.1
asof_lane,core_area_um2,10011.2
asof_lane,die_area_um2,10249.2
asof_lane,excepted_endpoints,0
asof_lane,exceptions,1
asof_lane,hold_slack_ns,0.008555
asof_lane,period_ns,1.111
asof_lane,power_mw,137.619
asof_lane,setup_slack_ns,0.049651
asof_lane,synth_cells,16780
asof_lane,timed_endpoints,27054
asof_lane,wire_length_um,269239
asof_lane_eco,bench_latency_cycles,10
asof_lane_eco,bench_ops_per_kcycle,8000
asof_lane_eco,cell_area_um2,3926.58
asof_lane_eco,core_area_um2,10011.2
asof_lane_eco,die_area_um2,10249.2
asof_lane_eco,excepted_endpoints,0
asof_lane_eco,exceptions,1
asof_lane_eco,hold_slack_ns,0.008592
asof_lane_eco,period_ns,1.111
asof_lane_eco,power_mw,137.625
asof_lane_eco,setup_slack_ns,0.049341
asof_lane_eco,synth_cells,16552
asof_lane_eco,timed_endpoints,27060
asof_lane_eco,wire_length_um,269501
