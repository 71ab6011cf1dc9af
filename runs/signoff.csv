name,figure,value
rmc_slice,bench_cycles,8406
rmc_slice,bench_hit_stream_one_slice_pct,100
rmc_slice,bench_hit_stream_pct,100
rmc_slice,bench_hit_stream_responses,1280
rmc_slice,bench_mem_beats_per_100_cycles,97
rmc_slice,bench_peak_end_ns,7617
rmc_slice,bench_peak_start_ns,6964
rmc_slice,bench_peak_table_occupancy,8
rmc_slice,bench_read_hit_latency_idle_cycles,11
rmc_slice,bench_read_hit_latency_max_cycles,11
rmc_slice,bench_victim_reread_next_cycle,5
rmc_slice,bench_victim_rewrite_next_cycle,4
rmc_slice,cell_area_um2,7788.26
rmc_slice,core_area_um2,26416.9
rmc_slice,die_area_um2,27136.8
rmc_slice,excepted_endpoints,0
rmc_slice,exceptions,2
rmc_slice,hold_slack_ns,0.001509
rmc_slice,period_ns,1.176
rmc_slice,power_mw,47.7272
rmc_slice,setup_slack_ns,0.01433
rmc_slice,synth_cells,50275
rmc_slice,timed_endpoints,51354
rmc_slice,wire_length_um,523218
