name,figure,value
acm_slice,bench_completion_latency_cycles,14
acm_slice,bench_cycles,27359
acm_slice,bench_drain_latency_cycles,13
acm_slice,bench_elements_per_cycle,15.902
acm_slice,bench_lanes,4
acm_slice,bench_random_elements_per_cycle,10.977
acm_slice,bench_single_job_elements_per_cycle,16.005
acm_slice,bench_workload_end_ns,23085.5
acm_slice,bench_workload_start_ns,5309.5
acm_slice,cell_area_um2,5459.87
acm_slice,core_area_um2,18657.7
acm_slice,die_area_um2,19264.7
acm_slice,excepted_endpoints,1962
acm_slice,exceptions,9
acm_slice,hold_slack_ns,0.005249
acm_slice,max_delays_ns,11.111
acm_slice,period_ns,1.111
acm_slice,power_mw,52.876
acm_slice,setup_slack_ns,0.05264
acm_slice,synth_cells,28529
acm_slice,timed_endpoints,49087
acm_slice,wire_length_um,298852
