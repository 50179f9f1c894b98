name,figure,value
dauntless,bench_cycles,157157
dauntless,bench_latency_margin_cycles,18
dauntless,bench_out_cycles_per_sample,2
dauntless,bench_stall_cycles_max,0
dauntless,cell_area_um2,30198.9
dauntless,core_area_um2,93144
dauntless,die_area_um2,95855.7
dauntless,excepted_endpoints,1204
dauntless,exceptions,20
dauntless,hold_slack_ns,0.010552
dauntless,max_delays_ns,14.8889
dauntless,period_ns,0.8889
dauntless,power_mw,152.005
dauntless,setup_slack_ns,0.024299
dauntless,synth_cells,153151
dauntless,timed_endpoints,176842
dauntless,wire_length_um,1.41779e+06
