name,figure,value
hdc,bench_fill_max,36
hdc,bench_iterations_min,3
hdc,bench_latency_max,1900
hdc,bench_latency_min,1900
hdc,bench_samples_per_cycle,1
hdc,cell_area_um2,1.08198e+06
hdc,core_area_um2,2.79537e+06
hdc,die_area_um2,2.87336e+06
hdc,excepted_endpoints,2304
hdc,exceptions,8
hdc,hold_slack_ns,0.045047
hdc,max_delays_ns,17
hdc,period_ns,7.142
hdc,power_mw,49.1917
hdc,setup_slack_ns,0.378884
hdc,synth_cells,45478
hdc,timed_endpoints,35590
hdc,wire_length_um,2.96e+06
