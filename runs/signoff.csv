name,figure,value
asof_dist,bench_latency_cycles,10
asof_dist,bench_ops_per_kcycle,8000
asof_dist,cell_area_um2,3164.44
asof_dist,core_area_um2,5026.25
asof_dist,die_area_um2,5341.3
asof_dist,excepted_endpoints,0
asof_dist,exceptions,1
asof_dist,hold_slack_ns,0.009229
asof_dist,period_ns,1.111
asof_dist,power_mw,11.1939
asof_dist,setup_slack_ns,0.019566
asof_dist,synth_cells,14750
asof_dist,timed_endpoints,21080
asof_dist,wire_length_um,178787
asof_dist_1ghz,bench_latency_cycles,10
asof_dist_1ghz,bench_ops_per_kcycle,8000
asof_dist_1ghz,cell_area_um2,3188.62
asof_dist_1ghz,core_area_um2,5026.25
asof_dist_1ghz,die_area_um2,5341.3
asof_dist_1ghz,excepted_endpoints,0
asof_dist_1ghz,exceptions,1
asof_dist_1ghz,hold_slack_ns,0.007922
asof_dist_1ghz,period_ns,1
asof_dist_1ghz,power_mw,12.1607
asof_dist_1ghz,setup_slack_ns,0.026544
asof_dist_1ghz,synth_cells,14635
asof_dist_1ghz,timed_endpoints,21080
asof_dist_1ghz,wire_length_um,174053
asof_engine,bench_latency_cycles,10
asof_engine,bench_ops_per_kcycle,8000
asof_engine,cell_area_um2,1203.64
asof_engine,core_area_um2,59443.8
asof_engine,die_area_um2,59982.6
asof_engine,excepted_endpoints,2738
asof_engine,exceptions,10
asof_engine,hold_slack_ns,0.013617
asof_engine,max_delays_ns,16.111
asof_engine,period_ns,1.111
asof_engine,power_mw,565.141
asof_engine,setup_slack_ns,0.042593
asof_engine,synth_cells,5279
asof_engine,timed_endpoints,11197
asof_engine,wire_length_um,117009
asof_engine_1ghz,bench_latency_cycles,10
asof_engine_1ghz,bench_ops_per_kcycle,8000
asof_engine_1ghz,cell_area_um2,1127.28
asof_engine_1ghz,core_area_um2,59443.8
asof_engine_1ghz,die_area_um2,59982.6
asof_engine_1ghz,excepted_endpoints,2738
asof_engine_1ghz,exceptions,10
asof_engine_1ghz,hold_slack_ns,0.0083
asof_engine_1ghz,max_delays_ns,16
asof_engine_1ghz,period_ns,1
asof_engine_1ghz,power_mw,627.219
asof_engine_1ghz,setup_slack_ns,0.030639
asof_engine_1ghz,synth_cells,5272
asof_engine_1ghz,timed_endpoints,11197
asof_engine_1ghz,wire_length_um,117026
asof_engine_1ghz_eco,bench_latency_cycles,10
asof_engine_1ghz_eco,bench_ops_per_kcycle,8000
asof_engine_1ghz_eco,cell_area_um2,1127.28
asof_engine_1ghz_eco,core_area_um2,59443.8
asof_engine_1ghz_eco,die_area_um2,59982.6
asof_engine_1ghz_eco,excepted_endpoints,2738
asof_engine_1ghz_eco,exceptions,10
asof_engine_1ghz_eco,hold_slack_ns,0.0083
asof_engine_1ghz_eco,max_delays_ns,16
asof_engine_1ghz_eco,period_ns,1
asof_engine_1ghz_eco,power_mw,627.23
asof_engine_1ghz_eco,setup_slack_ns,0.030639
asof_engine_1ghz_eco,synth_cells,5272
asof_engine_1ghz_eco,timed_endpoints,11213
asof_engine_1ghz_eco,wire_length_um,117026
asof_engine_eco,bench_latency_cycles,10
asof_engine_eco,bench_ops_per_kcycle,8000
asof_engine_eco,cell_area_um2,1203.64
asof_engine_eco,core_area_um2,59443.8
asof_engine_eco,die_area_um2,59982.6
asof_engine_eco,excepted_endpoints,2738
asof_engine_eco,exceptions,10
asof_engine_eco,hold_slack_ns,0.013617
asof_engine_eco,max_delays_ns,16.111
asof_engine_eco,period_ns,1.111
asof_engine_eco,power_mw,565.151
asof_engine_eco,setup_slack_ns,0.042593
asof_engine_eco,synth_cells,5279
asof_engine_eco,timed_endpoints,11213
asof_engine_eco,wire_length_um,117009
asof_lane,bench_latency_cycles,10
asof_lane,bench_ops_per_kcycle,8000
asof_lane,cell_area_um2,3854.38
asof_lane,core_area_um2,10011.2
asof_lane,die_area_um2,10249.2
asof_lane,excepted_endpoints,0
asof_lane,exceptions,1
asof_lane,hold_slack_ns,0.010157
asof_lane,period_ns,1.111
asof_lane,power_mw,137.912
asof_lane,setup_slack_ns,0.067486
asof_lane,synth_cells,16780
asof_lane,timed_endpoints,27054
asof_lane,wire_length_um,268541
asof_lane_1ghz,bench_latency_cycles,10
asof_lane_1ghz,bench_ops_per_kcycle,8000
asof_lane_1ghz,cell_area_um2,3923.94
asof_lane_1ghz,core_area_um2,10011.2
asof_lane_1ghz,die_area_um2,10249.2
asof_lane_1ghz,excepted_endpoints,0
asof_lane_1ghz,exceptions,1
asof_lane_1ghz,hold_slack_ns,0.006593
asof_lane_1ghz,period_ns,1
asof_lane_1ghz,power_mw,153.159
asof_lane_1ghz,setup_slack_ns,0.00921
asof_lane_1ghz,synth_cells,16783
asof_lane_1ghz,timed_endpoints,27054
asof_lane_1ghz,wire_length_um,292901
asof_lane_1ghz_eco,bench_latency_cycles,10
asof_lane_1ghz_eco,bench_ops_per_kcycle,8000
asof_lane_1ghz_eco,cell_area_um2,3924.43
asof_lane_1ghz_eco,core_area_um2,10011.2
asof_lane_1ghz_eco,die_area_um2,10249.2
asof_lane_1ghz_eco,excepted_endpoints,0
asof_lane_1ghz_eco,exceptions,1
asof_lane_1ghz_eco,hold_slack_ns,0.003551
asof_lane_1ghz_eco,period_ns,1
asof_lane_1ghz_eco,power_mw,153.161
asof_lane_1ghz_eco,setup_slack_ns,0.008693
asof_lane_1ghz_eco,synth_cells,16628
asof_lane_1ghz_eco,timed_endpoints,27060
asof_lane_1ghz_eco,wire_length_um,293312
asof_lane_eco,bench_latency_cycles,10
asof_lane_eco,bench_ops_per_kcycle,8000
asof_lane_eco,cell_area_um2,3854.86
asof_lane_eco,core_area_um2,10011.2
asof_lane_eco,die_area_um2,10249.2
asof_lane_eco,excepted_endpoints,0
asof_lane_eco,exceptions,1
asof_lane_eco,hold_slack_ns,0.010162
asof_lane_eco,period_ns,1.111
asof_lane_eco,power_mw,137.914
asof_lane_eco,setup_slack_ns,0.066908
asof_lane_eco,synth_cells,16552
asof_lane_eco,timed_endpoints,27060
asof_lane_eco,wire_length_um,268837
