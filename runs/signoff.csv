name,figure,value
match_partition,bench_frame_cycles,128
match_partition,bench_latency_cycles,142
match_partition,bench_workload_end_ns,307006
match_partition,bench_workload_start_ns,232431
match_partition,cell_area_um2,165311
match_partition,core_area_um2,243171
match_partition,die_area_um2,253688
match_partition,excepted_endpoints,0
match_partition,exceptions,2
match_partition,hold_slack_ns,0.082754
match_partition,period_ns,9.09
match_partition,power_mw,9.68727
match_partition,setup_slack_ns,0.69563
match_partition,synth_cells,13796
match_partition,timed_endpoints,13066
match_partition,wire_length_um,973442
