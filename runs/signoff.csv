name,figure,value
acm_slice,bench_completion_latency_cycles,14
acm_slice,bench_cycles,28086
acm_slice,bench_drain_latency_cycles,13
acm_slice,bench_elements_per_cycle,15.907
acm_slice,bench_lanes,4
acm_slice,bench_random_elements_per_cycle,10.654
acm_slice,bench_single_job_elements_per_cycle,16
acm_slice,bench_workload_end_ns,21348
acm_slice,bench_workload_start_ns,5348
acm_slice,cell_area_um2,5594.58
acm_slice,core_area_um2,18525.5
acm_slice,die_area_um2,19130.4
acm_slice,excepted_endpoints,1466
acm_slice,exceptions,9
acm_slice,hold_slack_ns,0.009163
acm_slice,max_delays_ns,11
acm_slice,period_ns,1
acm_slice,power_mw,36.1824
acm_slice,setup_slack_ns,0.041632
acm_slice,synth_cells,29181
acm_slice,timed_endpoints,49087
acm_slice,wire_length_um,332232
acm_top,bench_completion_latency_cycles,14
acm_top,bench_cycles,28086
acm_top,bench_drain_latency_cycles,13
acm_top,bench_elements_per_cycle,15.907
acm_top,bench_lanes,4
acm_top,bench_random_elements_per_cycle,10.654
acm_top,bench_single_job_elements_per_cycle,16
acm_top,bench_workload_end_ns,21348
acm_top,bench_workload_start_ns,5348
acm_top,cell_area_um2,8902.39
acm_top,core_area_um2,98249.4
acm_top,die_area_um2,99615.2
acm_top,excepted_endpoints,3058
acm_top,exceptions,17
acm_top,hold_slack_ns,0.006042
acm_top,lane_efficiency,0.994188
acm_top,max_delays_ns,36.5
acm_top,period_ns,1
acm_top,power_mw,183.848
acm_top,setup_slack_ns,0.031194
acm_top,synth_cells,43141
acm_top,timed_endpoints,76996
acm_top,wire_length_um,768836
