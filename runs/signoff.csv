name,figure,value
lauderet,bench_frame_cycles,128
lauderet,bench_latency_cycles,142
lauderet,bench_workload_end_ns,307006
lauderet,bench_workload_start_ns,232431
lauderet,cell_area_um2,518278
lauderet,core_area_um2,4.89524e+06
lauderet,die_area_um2,4.95e+06
lauderet,die_aspect,1.52778
lauderet,die_width,2750
lauderet,excepted_endpoints,2300
lauderet,exceptions,16
lauderet,hold_slack_ns,0.052108
lauderet,max_delays_ns,9
lauderet,period_ns,9.09
lauderet,power_mw,133.85
lauderet,setup_slack_ns,0.859593
lauderet,synth_cells,21371
lauderet,timed_endpoints,47703
lauderet,wire_length_um,4.0663e+06
lauderet-b1,bench_frame_cycles,128
lauderet-b1,bench_latency_cycles,142
lauderet-b1,bench_workload_end_ns,307006
lauderet-b1,bench_workload_start_ns,232431
lauderet-b1,cell_area_um2,500490
lauderet-b1,core_area_um2,4.89524e+06
lauderet-b1,die_area_um2,4.95e+06
lauderet-b1,die_aspect,1.52778
lauderet-b1,die_width,2750
lauderet-b1,excepted_endpoints,2346
lauderet-b1,exceptions,16
lauderet-b1,hold_slack_ns,0.086176
lauderet-b1,max_delays_ns,9
lauderet-b1,period_ns,9.09
lauderet-b1,power_mw,133.535
lauderet-b1,setup_slack_ns,0.008676
lauderet-b1,synth_cells,19563
lauderet-b1,timed_endpoints,47472
lauderet-b1,wire_length_um,3.58766e+06
lauderet-eco,bench_frame_cycles,128
lauderet-eco,bench_latency_cycles,142
lauderet-eco,bench_workload_end_ns,307006
lauderet-eco,bench_workload_start_ns,232431
lauderet-eco,cell_area_um2,469369
lauderet-eco,core_area_um2,4.89524e+06
lauderet-eco,die_area_um2,4.95e+06
lauderet-eco,die_aspect,1.52778
lauderet-eco,die_width,2750
lauderet-eco,excepted_endpoints,2396
lauderet-eco,exceptions,16
lauderet-eco,hold_slack_ns,0.100863
lauderet-eco,max_delays_ns,9
lauderet-eco,period_ns,9.09
lauderet-eco,power_mw,128.128
lauderet-eco,setup_slack_ns,0.197065
lauderet-eco,synth_cells,19527
lauderet-eco,timed_endpoints,46926
lauderet-eco,wire_length_um,3.60399e+06
lauderet_c,bench_frame_cycles,128
lauderet_c,bench_latency_cycles,142
lauderet_c,bench_workload_end_ns,298104
lauderet_c,bench_workload_start_ns,232472
lauderet_c,cell_area_um2,518278
lauderet_c,core_area_um2,4.89524e+06
lauderet_c,die_area_um2,4.95e+06
lauderet_c,die_aspect,1.52778
lauderet_c,die_width,2750
lauderet_c,excepted_endpoints,2300
lauderet_c,exceptions,16
lauderet_c,hold_slack_ns,0.052108
lauderet_c,max_delays_ns,8
lauderet_c,period_ns,8
lauderet_c,power_mw,144.749
lauderet_c,setup_slack_ns,0.015119
lauderet_c,synth_cells,21371
lauderet_c,timed_endpoints,47703
lauderet_c,wire_length_um,4.0663e+06
match_partition,bench_frame_cycles,128
match_partition,bench_latency_cycles,142
match_partition,bench_workload_end_ns,307006
match_partition,bench_workload_start_ns,232431
match_partition,cell_area_um2,168460
match_partition,core_area_um2,243171
match_partition,die_area_um2,253688
match_partition,die_width,539.12
match_partition,excepted_endpoints,0
match_partition,exceptions,2
match_partition,hold_slack_ns,0.088642
match_partition,period_ns,9.09
match_partition,power_mw,9.75992
match_partition,setup_slack_ns,0.801153
match_partition,synth_cells,13799
match_partition,timed_endpoints,13114
match_partition,wire_length_um,961498
match_partition_c,bench_frame_cycles,128
match_partition_c,bench_latency_cycles,142
match_partition_c,bench_workload_end_ns,298104
match_partition_c,bench_workload_start_ns,232472
match_partition_c,cell_area_um2,168460
match_partition_c,core_area_um2,243171
match_partition_c,die_area_um2,253688
match_partition_c,die_width,539.12
match_partition_c,excepted_endpoints,0
match_partition_c,exceptions,2
match_partition_c,hold_slack_ns,0.088642
match_partition_c,period_ns,8
match_partition_c,power_mw,10.5564
match_partition_c,setup_slack_ns,0.201652
match_partition_c,synth_cells,13799
match_partition_c,timed_endpoints,13114
match_partition_c,wire_length_um,961498
