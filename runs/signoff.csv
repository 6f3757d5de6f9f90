name,figure,value
lamegor_me,bench_cancel_successor_events_per_kcycle,1000
lamegor_me,bench_fill_latency_cycles,11
lamegor_me,bench_multi_lane_events_per_kcycle,3000
lamegor_me,bench_same_level_trades_per_kcycle,1000
lamegor_me,bench_single_lane_events_per_kcycle,1000
lamegor_me,bench_single_lane_mixed_events_per_kcycle,1000
lamegor_me,bench_spent_trade_burst_cycles,92
lamegor_me,bench_walk_position_spread_cycles,2
lamegor_me,bench_walk_trade_burst_cycles,204
lamegor_me,cell_area_um2,16788.5
lamegor_me,core_area_um2,25774.8
lamegor_me,die_area_um2,26480
lamegor_me,excepted_endpoints,328
lamegor_me,exceptions,22
lamegor_me,hold_slack_ns,0.006931
lamegor_me,max_delays_ns,0.952
lamegor_me,period_ns,0.952
lamegor_me,power_mw,114.589
lamegor_me,setup_slack_ns,0.02319
lamegor_me,synth_cells,101961
lamegor_me,timed_endpoints,99252
lamegor_me,wire_length_um,801534
lamegor_me_eco1,bench_cancel_successor_events_per_kcycle,1000
lamegor_me_eco1,bench_fill_latency_cycles,11
lamegor_me_eco1,bench_multi_lane_events_per_kcycle,3000
lamegor_me_eco1,bench_same_level_trades_per_kcycle,1000
lamegor_me_eco1,bench_single_lane_events_per_kcycle,1000
lamegor_me_eco1,bench_single_lane_mixed_events_per_kcycle,1000
lamegor_me_eco1,bench_spent_trade_burst_cycles,92
lamegor_me_eco1,bench_walk_position_spread_cycles,2
lamegor_me_eco1,bench_walk_trade_burst_cycles,204
lamegor_me_eco1,cell_area_um2,16789.7
lamegor_me_eco1,core_area_um2,25774.8
lamegor_me_eco1,die_area_um2,26480
lamegor_me_eco1,excepted_endpoints,328
lamegor_me_eco1,exceptions,22
lamegor_me_eco1,hold_slack_ns,0.006931
lamegor_me_eco1,max_delays_ns,0.952
lamegor_me_eco1,period_ns,0.952
lamegor_me_eco1,power_mw,114.59
lamegor_me_eco1,setup_slack_ns,0.02319
lamegor_me_eco1,synth_cells,101798
lamegor_me_eco1,timed_endpoints,99252
lamegor_me_eco1,wire_length_um,801951
lamegor_me_l8,bench_cancel_successor_events_per_kcycle,1000
lamegor_me_l8,bench_emptied_level_events_per_kcycle,1000
lamegor_me_l8,bench_fill_latency_cycles,11
lamegor_me_l8,bench_level_update_events_per_kcycle,1000
lamegor_me_l8,bench_multi_lane_events_per_kcycle,3000
lamegor_me_l8,bench_same_level_trades_per_kcycle,1000
lamegor_me_l8,bench_single_lane_events_per_kcycle,1000
lamegor_me_l8,bench_single_lane_mixed_events_per_kcycle,1000
lamegor_me_l8,bench_spent_short_events_per_kcycle,1000
lamegor_me_l8,bench_spent_trade_burst_cycles,58
lamegor_me_l8,bench_tail_insert_events_per_kcycle,1000
lamegor_me_l8,bench_walk_position_spread_cycles,1
lamegor_me_l8,bench_walk_trade_burst_cycles,199
lamegor_me_l8,cell_area_um2,12253.6
lamegor_me_l8,core_area_um2,46713.3
lamegor_me_l8,die_area_um2,47659.7
lamegor_me_l8,excepted_endpoints,335
lamegor_me_l8,exceptions,23
lamegor_me_l8,hold_slack_ns,0.010101
lamegor_me_l8,max_delays_ns,0.952
lamegor_me_l8,period_ns,0.952
lamegor_me_l8,power_mw,171.385
lamegor_me_l8,setup_slack_ns,0.033398
lamegor_me_l8,synth_cells,66144
lamegor_me_l8,timed_endpoints,77999
lamegor_me_l8,wire_length_um,705684
lm_lane,bench_cancel_successor_events_per_kcycle,1000
lm_lane,bench_emptied_level_events_per_kcycle,1000
lm_lane,bench_fill_latency_cycles,11
lm_lane,bench_level_update_events_per_kcycle,1000
lm_lane,bench_multi_lane_events_per_kcycle,3000
lm_lane,bench_same_level_trades_per_kcycle,1000
lm_lane,bench_single_lane_events_per_kcycle,1000
lm_lane,bench_single_lane_mixed_events_per_kcycle,1000
lm_lane,bench_spent_short_events_per_kcycle,1000
lm_lane,bench_spent_trade_burst_cycles,58
lm_lane,bench_tail_insert_events_per_kcycle,1000
lm_lane,bench_walk_position_spread_cycles,1
lm_lane,bench_walk_trade_burst_cycles,199
lm_lane,cell_area_um2,2273.91
lm_lane,core_area_um2,2998.11
lm_lane,die_area_um2,3122.69
lm_lane,excepted_endpoints,0
lm_lane,exceptions,2
lm_lane,hold_slack_ns,0.013978
lm_lane,period_ns,0.952
lm_lane,power_mw,17.1359
lm_lane,setup_slack_ns,0.02461
lm_lane,synth_cells,15781
lm_lane,timed_endpoints,11656
lm_lane,wire_length_um,85462.7
