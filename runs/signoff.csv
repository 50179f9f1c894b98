name,figure,value
dauntless,bench_after_stop_a_in_cycles_per_sample,2
dauntless,bench_after_stop_a_last_in_cycle,73996
dauntless,bench_after_stop_a_out_cycles_per_sample,2
dauntless,bench_after_stop_b_in_cycles_per_sample,2
dauntless,bench_after_stop_b_last_in_cycle,66796
dauntless,bench_after_stop_b_out_cycles_per_sample,2
dauntless,bench_after_stop_c_in_cycles_per_sample,2
dauntless,bench_after_stop_c_last_in_cycle,105676
dauntless,bench_after_stop_c_out_cycles_per_sample,2
dauntless,bench_cycles,157157
dauntless,bench_latency_margin_cycles,18
dauntless,bench_out_cycles_per_sample,2
dauntless,bench_stall_cycles_max,0
dauntless,cell_area_um2,30279.8
dauntless,core_area_um2,93144
dauntless,die_area_um2,95855.7
dauntless,excepted_endpoints,1204
dauntless,exceptions,20
dauntless,hold_slack_ns,0.010301
dauntless,max_delays_ns,14.8889
dauntless,period_ns,0.8889
dauntless,power_mw,151.365
dauntless,setup_slack_ns,0.025696
dauntless,synth_cells,153219
dauntless,timed_endpoints,176782
dauntless,wire_length_um,1.41847e+06
