name,figure,value
umq,bench_cycles,5077
umq,bench_full_partition_headers,509
umq,bench_init_cycles,264
umq,bench_partition_cycles_per_op,5
umq,bench_partition_load_pct,91
umq,bench_quarter_load_pct,23
umq,bench_sequence_stall_cycles,10100
umq,bench_walk_cycles_per_entry,0.979
umq,bench_walk_insertions_per_cycle,0.5
umq,bench_wildcard_latency_cycles,9
umq,bench_window_end_ns,5850
umq,bench_window_start_ns,850
umq,cell_area_um2,5180.27
umq,core_area_um2,89830.9
umq,die_area_um2,91157.4
umq,excepted_endpoints,0
umq,exceptions,2
umq,hold_slack_ns,0.005793
umq,period_ns,1.25
umq,power_mw,103.631
umq,setup_slack_ns,0.032432
umq,synth_cells,24990
umq,timed_endpoints,30860
umq,wire_length_um,380257
umq_part,bench_cycles,5077
umq_part,bench_full_partition_headers,509
umq_part,bench_init_cycles,264
umq_part,bench_partition_cycles_per_op,5
umq_part,bench_partition_load_pct,91
umq_part,bench_quarter_load_pct,23
umq_part,bench_sequence_stall_cycles,10100
umq_part,bench_walk_cycles_per_entry,0.979
umq_part,bench_walk_insertions_per_cycle,0.5
umq_part,bench_wildcard_latency_cycles,9
umq_part,bench_window_end_ns,5850
umq_part,bench_window_start_ns,850
umq_part,cell_area_um2,5141.13
umq_part,core_area_um2,15080.5
umq_part,die_area_um2,15616.8
umq_part,excepted_endpoints,0
umq_part,exceptions,2
umq_part,hold_slack_ns,0.007951
umq_part,period_ns,1.25
umq_part,power_mw,19.2798
umq_part,setup_slack_ns,0.02722
umq_part,synth_cells,34603
umq_part,timed_endpoints,21424
umq_part,wire_length_um,277612
