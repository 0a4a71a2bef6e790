name,figure,value
ttu,bench_cycles,4336
ttu,bench_latency_cycles,8
ttu,bench_lookup_gbps,2016
ttu,bench_workload_end_ns,2843
ttu,bench_workload_start_ns,1244
ttu,cell_area_um2,7221.44
ttu,core_area_um2,66823.9
ttu,die_area_um2,71384
ttu,excepted_endpoints,29
ttu,exceptions,7
ttu,hold_slack_ns,0.003184
ttu,max_delays_ns,0.4
ttu,period_ns,0.6667
ttu,power_mw,239.436
ttu,setup_slack_ns,0.009437
ttu,synth_cells,40983
ttu,timed_endpoints,46538
ttu,wire_length_um,957213
ttu_eco,bench_cycles,4342
ttu_eco,bench_latency_cycles,8
ttu_eco,bench_lookup_gbps,2016
ttu_eco,bench_workload_end_ns,2847
ttu_eco,bench_workload_start_ns,1248
ttu_eco,cell_area_um2,7135.39
ttu_eco,core_area_um2,66823.9
ttu_eco,die_area_um2,71384
ttu_eco,excepted_endpoints,24
ttu_eco,exceptions,6
ttu_eco,hold_slack_ns,0.007805
ttu_eco,max_delays_ns,0.4
ttu_eco,period_ns,0.6667
ttu_eco,power_mw,239.351
ttu_eco,setup_slack_ns,0.001548
ttu_eco,synth_cells,39858
ttu_eco,timed_endpoints,46493
ttu_eco,wire_length_um,985598
