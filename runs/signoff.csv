name,figure,value
icicle_gss,bench_clipped_events,70
icicle_gss,bench_clipped_interval_cycles,563
icicle_gss,bench_events_dropped,0
icicle_gss,bench_fit_cycles_max,450
icicle_gss,bench_fit_lanes,2
icicle_gss,bench_merge_latency_cycles,7
icicle_gss,bench_merged_dropped,0
icicle_gss,cell_area_um2,1.47315e+06
icicle_gss,clipped_interval_at_3_lanes,375.333
icicle_gss,core_area_um2,3.34407e+06
icicle_gss,die_area_um2,3.4011e+06
icicle_gss,excepted_endpoints,2998
icicle_gss,exceptions,28
icicle_gss,fit_cycles_at_3_lanes,300
icicle_gss,hold_slack_ns,0.064845
icicle_gss,max_delays_ns,27.142
icicle_gss,period_ns,7.142
icicle_gss,power_mw,54.5417
icicle_gss,setup_slack_ns,0.580261
icicle_gss,synth_cells,71917
icicle_gss,timed_endpoints,60959
icicle_gss,wire_length_um,5.41673e+06
icicle_gss_150,bench_clipped_events,70
icicle_gss_150,bench_clipped_interval_cycles,563
icicle_gss_150,bench_events_dropped,0
icicle_gss_150,bench_fit_cycles_max,450
icicle_gss_150,bench_fit_lanes,2
icicle_gss_150,bench_merge_latency_cycles,7
icicle_gss_150,bench_merged_dropped,0
icicle_gss_150,cell_area_um2,1.47315e+06
icicle_gss_150,clipped_interval_at_3_lanes,375.333
icicle_gss_150,core_area_um2,3.34407e+06
icicle_gss_150,die_area_um2,3.4011e+06
icicle_gss_150,excepted_endpoints,2998
icicle_gss_150,exceptions,28
icicle_gss_150,fit_cycles_at_3_lanes,300
icicle_gss_150,hold_slack_ns,0.064845
icicle_gss_150,max_delays_ns,26.667
icicle_gss_150,period_ns,6.667
icicle_gss_150,power_mw,58.4024
icicle_gss_150,setup_slack_ns,0.105261
icicle_gss_150,synth_cells,71917
icicle_gss_150,timed_endpoints,60959
icicle_gss_150,wire_length_um,5.41673e+06
icicle_gss_a1,bench_clipped_events,70
icicle_gss_a1,bench_clipped_interval_cycles,563
icicle_gss_a1,bench_events_dropped,0
icicle_gss_a1,bench_fit_cycles_max,450
icicle_gss_a1,bench_fit_lanes,2
icicle_gss_a1,bench_merge_latency_cycles,7
icicle_gss_a1,bench_merged_dropped,0
icicle_gss_a1,cell_area_um2,1.49579e+06
icicle_gss_a1,clipped_interval_at_3_lanes,375.333
icicle_gss_a1,core_area_um2,3.37829e+06
icicle_gss_a1,die_area_um2,3.43561e+06
icicle_gss_a1,excepted_endpoints,2988
icicle_gss_a1,exceptions,28
icicle_gss_a1,fit_cycles_at_3_lanes,300
icicle_gss_a1,hold_slack_ns,0.049737
icicle_gss_a1,max_delays_ns,27.142
icicle_gss_a1,period_ns,7.142
icicle_gss_a1,power_mw,73.8066
icicle_gss_a1,setup_slack_ns,0.146018
icicle_gss_a1,synth_cells,78446
icicle_gss_a1,timed_endpoints,59885
icicle_gss_a1,wire_length_um,5.44858e+06
icicle_gss_square,bench_clipped_events,70
icicle_gss_square,bench_clipped_interval_cycles,563
icicle_gss_square,bench_events_dropped,0
icicle_gss_square,bench_fit_cycles_max,450
icicle_gss_square,bench_fit_lanes,2
icicle_gss_square,bench_merge_latency_cycles,7
icicle_gss_square,bench_merged_dropped,0
icicle_gss_square,cell_area_um2,1.48246e+06
icicle_gss_square,clipped_interval_at_3_lanes,375.333
icicle_gss_square,core_area_um2,3.01061e+06
icicle_gss_square,die_area_um2,3.06373e+06
icicle_gss_square,excepted_endpoints,2998
icicle_gss_square,exceptions,28
icicle_gss_square,fit_cycles_at_3_lanes,300
icicle_gss_square,hold_slack_ns,0.066151
icicle_gss_square,max_delays_ns,27.142
icicle_gss_square,period_ns,7.142
icicle_gss_square,power_mw,54.6846
icicle_gss_square,setup_slack_ns,0.648614
icicle_gss_square,synth_cells,71917
icicle_gss_square,timed_endpoints,60953
icicle_gss_square,wire_length_um,5.19793e+06
icicle_gss_square_150,bench_clipped_events,70
icicle_gss_square_150,bench_clipped_interval_cycles,563
icicle_gss_square_150,bench_events_dropped,0
icicle_gss_square_150,bench_fit_cycles_max,450
icicle_gss_square_150,bench_fit_lanes,2
icicle_gss_square_150,bench_merge_latency_cycles,7
icicle_gss_square_150,bench_merged_dropped,0
icicle_gss_square_150,cell_area_um2,1.48246e+06
icicle_gss_square_150,clipped_interval_at_3_lanes,375.333
icicle_gss_square_150,core_area_um2,3.01061e+06
icicle_gss_square_150,die_area_um2,3.06373e+06
icicle_gss_square_150,excepted_endpoints,2998
icicle_gss_square_150,exceptions,28
icicle_gss_square_150,fit_cycles_at_3_lanes,300
icicle_gss_square_150,hold_slack_ns,0.066151
icicle_gss_square_150,max_delays_ns,26.667
icicle_gss_square_150,period_ns,6.667
icicle_gss_square_150,power_mw,58.5535
icicle_gss_square_150,setup_slack_ns,0.173613
icicle_gss_square_150,synth_cells,71917
icicle_gss_square_150,timed_endpoints,60953
icicle_gss_square_150,wire_length_um,5.19793e+06
