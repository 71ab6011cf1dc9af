name,figure,value
rmc_slice,bench_cycles,8405
rmc_slice,bench_hit_stream_one_slice_pct,100
rmc_slice,bench_hit_stream_pct,100
rmc_slice,bench_hit_stream_responses,1280
rmc_slice,bench_mem_beats_per_100_cycles,98
rmc_slice,bench_peak_end_ns,7559
rmc_slice,bench_peak_start_ns,6957
rmc_slice,bench_peak_table_occupancy,8
rmc_slice,bench_read_hit_latency_idle_cycles,11
rmc_slice,bench_read_hit_latency_max_cycles,11
rmc_slice,bench_victim_reread_next_cycle,5
rmc_slice,bench_victim_rewrite_next_cycle,4
rmc_slice,cell_area_um2,7776.97
rmc_slice,core_area_um2,26416.9
rmc_slice,die_area_um2,27136.8
rmc_slice,excepted_endpoints,0
rmc_slice,exceptions,2
rmc_slice,hold_slack_ns,0.004894
rmc_slice,period_ns,1.176
rmc_slice,power_mw,47.9632
rmc_slice,setup_slack_ns,0.011044
rmc_slice,synth_cells,50275
rmc_slice,timed_endpoints,51354
rmc_slice,wire_length_um,525993
rmc_top,bench_cycles,8405
rmc_top,bench_hit_stream_one_slice_pct,100
rmc_top,bench_hit_stream_pct,100
rmc_top,bench_hit_stream_responses,1280
rmc_top,bench_mem_beats_per_100_cycles,98
rmc_top,bench_peak_end_ns,7559
rmc_top,bench_peak_start_ns,6957
rmc_top,bench_peak_table_occupancy,8
rmc_top,bench_read_hit_latency_idle_cycles,11
rmc_top,bench_read_hit_latency_max_cycles,11
rmc_top,bench_victim_reread_next_cycle,5
rmc_top,bench_victim_rewrite_next_cycle,4
rmc_top,cell_area_um2,12175.2
rmc_top,core_area_um2,283886
rmc_top,die_area_um2,286202
rmc_top,excepted_endpoints,627
rmc_top,exceptions,14
rmc_top,hold_slack_ns,-0.006201
rmc_top,max_delays_ns,1.176
rmc_top,period_ns,1.176
rmc_top,power_mw,397.73
rmc_top,setup_slack_ns,-0.009436
rmc_top,synth_cells,49986
rmc_top,timed_endpoints,122775
rmc_top,wire_length_um,1.14028e+06
