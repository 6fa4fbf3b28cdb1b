name,figure,value
umq,bench_cycles,4965
umq,bench_full_partition_headers,509
umq,bench_init_cycles,265
umq,bench_partition_cycles_per_op,2
umq,bench_partition_load_pct,92
umq,bench_quarter_load_pct,23
umq,bench_sequence_stall_cycles,10091
umq,bench_walk_cycles_per_entry,0.979
umq,bench_walk_insertions_per_cycle,0.5
umq,bench_wildcard_latency_cycles,9
umq,bench_window_end_ns,5851
umq,bench_window_start_ns,851
umq,cell_area_um2,5709.6
umq,core_area_um2,102965
umq,die_area_um2,104385
umq,excepted_endpoints,0
umq,exceptions,2
umq,hold_slack_ns,0.001503
umq,period_ns,1.25
umq,power_mw,109.191
umq,setup_slack_ns,0.032661
umq,synth_cells,27346
umq,timed_endpoints,33066
umq,wire_length_um,429020
umq_part,bench_cycles,4965
umq_part,bench_full_partition_headers,509
umq_part,bench_init_cycles,265
umq_part,bench_partition_cycles_per_op,2
umq_part,bench_partition_load_pct,92
umq_part,bench_quarter_load_pct,23
umq_part,bench_sequence_stall_cycles,10091
umq_part,bench_walk_cycles_per_entry,0.979
umq_part,bench_walk_insertions_per_cycle,0.5
umq_part,bench_wildcard_latency_cycles,9
umq_part,bench_window_end_ns,5851
umq_part,bench_window_start_ns,851
umq_part,cell_area_um2,6599
umq_part,core_area_um2,17388.6
umq_part,die_area_um2,17964.1
umq_part,excepted_endpoints,0
umq_part,exceptions,2
umq_part,hold_slack_ns,0.010827
umq_part,period_ns,1.25
umq_part,power_mw,20.3319
umq_part,setup_slack_ns,0.007996
umq_part,synth_cells,45497
umq_part,timed_endpoints,24878
umq_part,wire_length_um,362129
