name,figure,value
asof_dist,bench_latency_cycles,10
asof_dist,bench_ops_per_kcycle,8000
asof_dist,cell_area_um2,3180.15
asof_dist,core_area_um2,5026.25
asof_dist,die_area_um2,5341.3
asof_dist,excepted_endpoints,0
asof_dist,exceptions,1
asof_dist,hold_slack_ns,0.006249
asof_dist,period_ns,1.111
asof_dist,power_mw,11.1794
asof_dist,setup_slack_ns,0.022205
asof_dist,synth_cells,14714
asof_dist,timed_endpoints,21108
asof_dist,wire_length_um,174979
asof_dist_1ghz,bench_latency_cycles,10
asof_dist_1ghz,bench_ops_per_kcycle,8000
asof_dist_1ghz,cell_area_um2,3224.75
asof_dist_1ghz,core_area_um2,5026.25
asof_dist_1ghz,die_area_um2,5341.3
asof_dist_1ghz,excepted_endpoints,0
asof_dist_1ghz,exceptions,1
asof_dist_1ghz,hold_slack_ns,0.009282
asof_dist_1ghz,period_ns,1
asof_dist_1ghz,power_mw,12.2211
asof_dist_1ghz,setup_slack_ns,0.018339
asof_dist_1ghz,synth_cells,14635
asof_dist_1ghz,timed_endpoints,21112
asof_dist_1ghz,wire_length_um,178959
asof_dist_4way,bench_latency_cycles,10
asof_dist_4way,bench_ops_per_kcycle,8000
asof_dist_4way,cell_area_um2,3243.13
asof_dist_4way,core_area_um2,5035.12
asof_dist_4way,die_area_um2,5385.27
asof_dist_4way,excepted_endpoints,0
asof_dist_4way,exceptions,1
asof_dist_4way,hold_slack_ns,0.008636
asof_dist_4way,period_ns,1.111
asof_dist_4way,power_mw,11.6949
asof_dist_4way,setup_slack_ns,0.011651
asof_dist_4way,synth_cells,14723
asof_dist_4way,timed_endpoints,21112
asof_dist_4way,wire_length_um,194098
asof_engine,bench_latency_cycles,10
asof_engine,bench_ops_per_kcycle,8000
asof_engine,cell_area_um2,1147.08
asof_engine,core_area_um2,59443.8
asof_engine,die_area_um2,59982.6
asof_engine,excepted_endpoints,2738
asof_engine,exceptions,10
asof_engine,hold_slack_ns,0.009092
asof_engine,max_delays_ns,16.111
asof_engine,period_ns,1.111
asof_engine,power_mw,565.995
asof_engine,setup_slack_ns,0.049951
asof_engine,synth_cells,5279
asof_engine,timed_endpoints,11221
asof_engine,wire_length_um,118190
asof_engine_1ghz,bench_latency_cycles,10
asof_engine_1ghz,bench_ops_per_kcycle,8000
asof_engine_1ghz,cell_area_um2,1150.03
asof_engine_1ghz,core_area_um2,59443.8
asof_engine_1ghz,die_area_um2,59982.6
asof_engine_1ghz,excepted_endpoints,2738
asof_engine_1ghz,exceptions,10
asof_engine_1ghz,hold_slack_ns,0.010809
asof_engine_1ghz,max_delays_ns,16
asof_engine_1ghz,period_ns,1
asof_engine_1ghz,power_mw,627.35
asof_engine_1ghz,setup_slack_ns,0.034872
asof_engine_1ghz,synth_cells,5272
asof_engine_1ghz,timed_endpoints,11225
asof_engine_1ghz,wire_length_um,117734
asof_engine_1ghz_eco,bench_latency_cycles,10
asof_engine_1ghz_eco,bench_ops_per_kcycle,8000
asof_engine_1ghz_eco,cell_area_um2,1150.03
asof_engine_1ghz_eco,core_area_um2,59443.8
asof_engine_1ghz_eco,die_area_um2,59982.6
asof_engine_1ghz_eco,excepted_endpoints,2738
asof_engine_1ghz_eco,exceptions,10
asof_engine_1ghz_eco,hold_slack_ns,0.007815
asof_engine_1ghz_eco,max_delays_ns,16
asof_engine_1ghz_eco,period_ns,1
asof_engine_1ghz_eco,power_mw,627.358
asof_engine_1ghz_eco,setup_slack_ns,0.034872
asof_engine_1ghz_eco,synth_cells,5272
asof_engine_1ghz_eco,timed_endpoints,11241
asof_engine_1ghz_eco,wire_length_um,117734
asof_engine_4way,bench_latency_cycles,10
asof_engine_4way,bench_ops_per_kcycle,8000
asof_engine_4way,cell_area_um2,1193.56
asof_engine_4way,core_area_um2,72686.4
asof_engine_4way,die_area_um2,73282.1
asof_engine_4way,excepted_endpoints,2738
asof_engine_4way,exceptions,10
asof_engine_4way,hold_slack_ns,0.008436
asof_engine_4way,max_delays_ns,16.111
asof_engine_4way,period_ns,1.111
asof_engine_4way,power_mw,662.319
asof_engine_4way,setup_slack_ns,0.038412
asof_engine_4way,synth_cells,5279
asof_engine_4way,timed_endpoints,11225
asof_engine_4way,wire_length_um,138326
asof_engine_eco,bench_latency_cycles,10
asof_engine_eco,bench_ops_per_kcycle,8000
asof_engine_eco,cell_area_um2,1147.08
asof_engine_eco,core_area_um2,59443.8
asof_engine_eco,die_area_um2,59982.6
asof_engine_eco,excepted_endpoints,2738
asof_engine_eco,exceptions,10
asof_engine_eco,hold_slack_ns,0.00901
asof_engine_eco,max_delays_ns,16.111
asof_engine_eco,period_ns,1.111
asof_engine_eco,power_mw,565.999
asof_engine_eco,setup_slack_ns,0.049951
asof_engine_eco,synth_cells,5279
asof_engine_eco,timed_endpoints,11237
asof_engine_eco,wire_length_um,118190
asof_lane,bench_latency_cycles,10
asof_lane,bench_ops_per_kcycle,8000
asof_lane,cell_area_um2,3877.97
asof_lane,core_area_um2,10011.2
asof_lane,die_area_um2,10249.2
asof_lane,excepted_endpoints,0
asof_lane,exceptions,1
asof_lane,hold_slack_ns,0.009773
asof_lane,period_ns,1.111
asof_lane,power_mw,138.143
asof_lane,setup_slack_ns,0.038043
asof_lane,synth_cells,16802
asof_lane,timed_endpoints,27088
asof_lane,wire_length_um,287252
asof_lane_1ghz,bench_latency_cycles,10
asof_lane_1ghz,bench_ops_per_kcycle,8000
asof_lane_1ghz,cell_area_um2,3890.37
asof_lane_1ghz,core_area_um2,10011.2
asof_lane_1ghz,die_area_um2,10249.2
asof_lane_1ghz,excepted_endpoints,0
asof_lane_1ghz,exceptions,1
asof_lane_1ghz,hold_slack_ns,0.008775
asof_lane_1ghz,period_ns,1
asof_lane_1ghz,power_mw,153.143
asof_lane_1ghz,setup_slack_ns,0.01234
asof_lane_1ghz,synth_cells,16783
asof_lane_1ghz,timed_endpoints,27096
asof_lane_1ghz,wire_length_um,294248
asof_lane_1ghz_eco,bench_latency_cycles,10
asof_lane_1ghz_eco,bench_ops_per_kcycle,8000
asof_lane_1ghz_eco,cell_area_um2,3890.37
asof_lane_1ghz_eco,core_area_um2,10011.2
asof_lane_1ghz_eco,die_area_um2,10249.2
asof_lane_1ghz_eco,excepted_endpoints,0
asof_lane_1ghz_eco,exceptions,1
asof_lane_1ghz_eco,hold_slack_ns,0.008728
asof_lane_1ghz_eco,period_ns,1
asof_lane_1ghz_eco,power_mw,153.145
asof_lane_1ghz_eco,setup_slack_ns,0.012078
asof_lane_1ghz_eco,synth_cells,16628
asof_lane_1ghz_eco,timed_endpoints,27100
asof_lane_1ghz_eco,wire_length_um,294537
asof_lane_4way,bench_latency_cycles,10
asof_lane_4way,bench_ops_per_kcycle,8000
asof_lane_4way,cell_area_um2,5004.53
asof_lane_4way,core_area_um2,12202.6
asof_lane_4way,die_area_um2,12462.6
asof_lane_4way,excepted_endpoints,0
asof_lane_4way,exceptions,1
asof_lane_4way,hold_slack_ns,0.009218
asof_lane_4way,period_ns,1.111
asof_lane_4way,power_mw,162.073
asof_lane_4way,setup_slack_ns,0.026616
asof_lane_4way,synth_cells,21601
asof_lane_4way,timed_endpoints,34192
asof_lane_4way,wire_length_um,357462
asof_lane_eco,bench_latency_cycles,10
asof_lane_eco,bench_ops_per_kcycle,8000
asof_lane_eco,cell_area_um2,3877.97
asof_lane_eco,core_area_um2,10011.2
asof_lane_eco,die_area_um2,10249.2
asof_lane_eco,excepted_endpoints,0
asof_lane_eco,exceptions,1
asof_lane_eco,hold_slack_ns,0.009436
asof_lane_eco,period_ns,1.111
asof_lane_eco,power_mw,138.144
asof_lane_eco,setup_slack_ns,0.038084
asof_lane_eco,synth_cells,16881
asof_lane_eco,timed_endpoints,27092
asof_lane_eco,wire_length_um,287667
