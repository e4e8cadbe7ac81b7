name,figure,value
lzd_lane,bench_copy_bytes_per_cycle,16
lzd_lane,bench_literal_bytes_per_cycle,16
lzd_lane,bench_match_latency_conflict_cycles,11
lzd_lane,bench_match_latency_cycles,9
lzd_lane,bench_short_bytes_per_cycle,8
lzd_lane,bench_short_tokens_per_cycle,1.6
lzd_lane,cell_area_um2,5485.87
lzd_lane,core_area_um2,21264.5
lzd_lane,die_area_um2,49063.5
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.022287
lzd_lane,period_ns,1
lzd_lane,power_mw,155.182
lzd_lane,setup_slack_ns,0.028166
lzd_lane,synth_cells,33320
lzd_lane,timed_endpoints,23654
lzd_lane,wire_length_um,568887
lzd_lane_eco1,bench_copy_bytes_per_cycle,16
lzd_lane_eco1,bench_literal_bytes_per_cycle,16
lzd_lane_eco1,bench_match_latency_conflict_cycles,11
lzd_lane_eco1,bench_match_latency_cycles,9
lzd_lane_eco1,bench_short_bytes_per_cycle,8
lzd_lane_eco1,bench_short_tokens_per_cycle,1.6
lzd_lane_eco1,cell_area_um2,5486.83
lzd_lane_eco1,core_area_um2,21264.5
lzd_lane_eco1,die_area_um2,49063.5
lzd_lane_eco1,excepted_endpoints,0
lzd_lane_eco1,exceptions,2
lzd_lane_eco1,hold_slack_ns,0.022287
lzd_lane_eco1,period_ns,1
lzd_lane_eco1,power_mw,155.185
lzd_lane_eco1,setup_slack_ns,0.027663
lzd_lane_eco1,synth_cells,33922
lzd_lane_eco1,timed_endpoints,23656
lzd_lane_eco1,wire_length_um,569099
lzd_lane_eco2,bench_copy_bytes_per_cycle,16
lzd_lane_eco2,bench_literal_bytes_per_cycle,16
lzd_lane_eco2,bench_match_latency_conflict_cycles,11
lzd_lane_eco2,bench_match_latency_cycles,9
lzd_lane_eco2,bench_short_bytes_per_cycle,8
lzd_lane_eco2,bench_short_tokens_per_cycle,1.6
lzd_lane_eco2,cell_area_um2,5562.36
lzd_lane_eco2,core_area_um2,21264.5
lzd_lane_eco2,die_area_um2,49063.5
lzd_lane_eco2,excepted_endpoints,0
lzd_lane_eco2,exceptions,2
lzd_lane_eco2,hold_slack_ns,0.019485
lzd_lane_eco2,period_ns,1
lzd_lane_eco2,power_mw,154.856
lzd_lane_eco2,setup_slack_ns,0.034287
lzd_lane_eco2,synth_cells,33711
lzd_lane_eco2,timed_endpoints,23678
lzd_lane_eco2,wire_length_um,562693
lzd_lane_eco3,bench_copy_bytes_per_cycle,16
lzd_lane_eco3,bench_literal_bytes_per_cycle,16
lzd_lane_eco3,bench_match_latency_conflict_cycles,11
lzd_lane_eco3,bench_match_latency_cycles,9
lzd_lane_eco3,bench_short_bytes_per_cycle,8
lzd_lane_eco3,bench_short_tokens_per_cycle,1.6
lzd_lane_eco3,cell_area_um2,5690.79
lzd_lane_eco3,core_area_um2,21264.5
lzd_lane_eco3,die_area_um2,49063.5
lzd_lane_eco3,excepted_endpoints,0
lzd_lane_eco3,exceptions,2
lzd_lane_eco3,hold_slack_ns,0.015682
lzd_lane_eco3,period_ns,1
lzd_lane_eco3,power_mw,152.192
lzd_lane_eco3,setup_slack_ns,0.039817
lzd_lane_eco3,synth_cells,35314
lzd_lane_eco3,timed_endpoints,23834
lzd_lane_eco3,wire_length_um,572077
lzd_top,bench_engine_bytes_per_cycle,64
lzd_top,bench_power_window_end_ns,1104.4
lzd_top,bench_power_window_start_ns,682.4
lzd_top,cell_area_um2,9627.41
lzd_top,core_area_um2,267950
lzd_top,die_area_um2,276726
lzd_top,excepted_endpoints,2012
lzd_top,exceptions,18
lzd_top,hold_slack_ns,0.00774
lzd_top,max_delays_ns,11
lzd_top,period_ns,1
lzd_top,power_mw,735.686
lzd_top,setup_slack_ns,0.031696
lzd_top,synth_cells,28479
lzd_top,timed_endpoints,60766
lzd_top,wire_length_um,626119
lzd_top_eco1,bench_engine_bytes_per_cycle,64
lzd_top_eco1,bench_power_window_end_ns,1104.4
lzd_top_eco1,bench_power_window_start_ns,682.4
lzd_top_eco1,bench_short_bytes_per_beat,25.25
lzd_top_eco1,bench_short_engine_bytes_per_cycle,25.25
lzd_top_eco1,bench_short_paced_bytes_per_beat,23.68
lzd_top_eco1,bench_short_paced_engine_bytes_per_cycle,22.22
lzd_top_eco1,cell_area_um2,9627.41
lzd_top_eco1,core_area_um2,267950
lzd_top_eco1,die_area_um2,276726
lzd_top_eco1,excepted_endpoints,2012
lzd_top_eco1,exceptions,18
lzd_top_eco1,hold_slack_ns,0.00774
lzd_top_eco1,max_delays_ns,11
lzd_top_eco1,period_ns,1
lzd_top_eco1,power_mw,735.7
lzd_top_eco1,setup_slack_ns,0.031696
lzd_top_eco1,synth_cells,28479
lzd_top_eco1,timed_endpoints,60766
lzd_top_eco1,wire_length_um,626119
lzd_top_eco2,bench_engine_bytes_per_cycle,64
lzd_top_eco2,bench_power_window_end_ns,1101.4
lzd_top_eco2,bench_power_window_start_ns,660.4
lzd_top_eco2,bench_short_bytes_per_beat,25.3
lzd_top_eco2,bench_short_engine_bytes_per_cycle,25.3
lzd_top_eco2,bench_short_paced_bytes_per_beat,23.66
lzd_top_eco2,bench_short_paced_engine_bytes_per_cycle,22.46
lzd_top_eco2,cell_area_um2,9629.11
lzd_top_eco2,core_area_um2,267950
lzd_top_eco2,die_area_um2,276726
lzd_top_eco2,excepted_endpoints,2012
lzd_top_eco2,exceptions,18
lzd_top_eco2,hold_slack_ns,0.00774
lzd_top_eco2,max_delays_ns,11
lzd_top_eco2,period_ns,1
lzd_top_eco2,power_mw,734.464
lzd_top_eco2,setup_slack_ns,0.002357
lzd_top_eco2,synth_cells,28489
lzd_top_eco2,timed_endpoints,60768
lzd_top_eco2,wire_length_um,626422
lzd_top_eco3,bench_engine_bytes_per_cycle,64
lzd_top_eco3,bench_power_window_end_ns,1101.4
lzd_top_eco3,bench_power_window_start_ns,660.4
lzd_top_eco3,bench_short_bytes_per_beat,25.3
lzd_top_eco3,bench_short_engine_bytes_per_cycle,25.3
lzd_top_eco3,bench_short_paced_bytes_per_beat,23.66
lzd_top_eco3,bench_short_paced_engine_bytes_per_cycle,22.46
lzd_top_eco3,cell_area_um2,9629.62
lzd_top_eco3,core_area_um2,267950
lzd_top_eco3,die_area_um2,276726
lzd_top_eco3,excepted_endpoints,2012
lzd_top_eco3,exceptions,18
lzd_top_eco3,hold_slack_ns,0.00774
lzd_top_eco3,max_delays_ns,11
lzd_top_eco3,period_ns,1
lzd_top_eco3,power_mw,723.81
lzd_top_eco3,setup_slack_ns,0.031696
lzd_top_eco3,synth_cells,28530
lzd_top_eco3,timed_endpoints,60770
lzd_top_eco3,wire_length_um,626449
