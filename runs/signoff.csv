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
