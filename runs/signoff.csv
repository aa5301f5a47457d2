name,figure,value
acm_slice,bench_completion_latency_cycles,14
acm_slice,bench_cycles,27926
acm_slice,bench_drain_latency_cycles,13
acm_slice,bench_elements_per_cycle,15.915
acm_slice,bench_lanes,4
acm_slice,bench_random_elements_per_cycle,10.654
acm_slice,bench_single_job_elements_per_cycle,16.005
acm_slice,bench_workload_end_ns,21188
acm_slice,bench_workload_start_ns,5188
acm_slice,cell_area_um2,5594.58
acm_slice,core_area_um2,18525.5
acm_slice,die_area_um2,19130.4
acm_slice,excepted_endpoints,1466
acm_slice,exceptions,9
acm_slice,hold_slack_ns,0.009163
acm_slice,max_delays_ns,11
acm_slice,period_ns,1
acm_slice,power_mw,36.216
acm_slice,setup_slack_ns,0.041632
acm_slice,synth_cells,29181
acm_slice,timed_endpoints,49087
acm_slice,wire_length_um,332232
acm_top,bench_completion_latency_cycles,14
acm_top,bench_cycles,27926
acm_top,bench_drain_latency_cycles,13
acm_top,bench_elements_per_cycle,15.915
acm_top,bench_lanes,4
acm_top,bench_random_elements_per_cycle,10.654
acm_top,bench_single_job_elements_per_cycle,16.005
acm_top,bench_workload_end_ns,21188
acm_top,bench_workload_start_ns,5188
acm_top,cell_area_um2,8759.68
acm_top,core_area_um2,98099.4
acm_top,die_area_um2,99464.3
acm_top,excepted_endpoints,3054
acm_top,exceptions,17
acm_top,hold_slack_ns,0.00558
acm_top,lane_efficiency,0.994687
acm_top,max_delays_ns,31
acm_top,period_ns,1
acm_top,power_mw,184.16
acm_top,setup_slack_ns,0.058509
acm_top,synth_cells,41597
acm_top,timed_endpoints,76852
acm_top,wire_length_um,756726
