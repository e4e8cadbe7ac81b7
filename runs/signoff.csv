name,figure,value
lzd_lane,bench_copy_bytes_per_cycle,16
lzd_lane,bench_literal_bytes_per_cycle,16
lzd_lane,bench_match_latency_cycles,9
lzd_lane,cell_area_um2,5264.21
lzd_lane,core_area_um2,21264.5
lzd_lane,die_area_um2,49063.5
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.019126
lzd_lane,period_ns,1
lzd_lane,power_mw,154.649
lzd_lane,setup_slack_ns,0.041992
lzd_lane,synth_cells,30541
lzd_lane,timed_endpoints,23626
lzd_lane,wire_length_um,534412
