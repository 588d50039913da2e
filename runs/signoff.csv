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
hdc_a1,bench_fill_max,36
hdc_a1,bench_iterations_min,3
hdc_a1,bench_latency_max,1900
hdc_a1,bench_latency_min,1900
hdc_a1,bench_samples_per_cycle,1
hdc_a1,cell_area_um2,1.08198e+06
hdc_a1,core_area_um2,2.79537e+06
hdc_a1,die_area_um2,2.87336e+06
hdc_a1,excepted_endpoints,2306
hdc_a1,exceptions,8
hdc_a1,hold_slack_ns,0.045049
hdc_a1,max_delays_ns,17
hdc_a1,period_ns,7.142
hdc_a1,power_mw,49.197
hdc_a1,setup_slack_ns,0.378847
hdc_a1,synth_cells,45439
hdc_a1,timed_endpoints,35592
hdc_a1,wire_length_um,2.96843e+06
hdc_b0,bench_fill_max,36
hdc_b0,bench_iterations_min,3
hdc_b0,bench_latency_max,1900
hdc_b0,bench_latency_min,1900
hdc_b0,bench_samples_per_cycle,1
hdc_b0,cell_area_um2,987567
hdc_b0,core_area_um2,2.74595e+06
hdc_b0,die_area_um2,2.82318e+06
hdc_b0,excepted_endpoints,2306
hdc_b0,exceptions,8
hdc_b0,hold_slack_ns,0.050873
hdc_b0,max_delays_ns,17
hdc_b0,period_ns,7.142
hdc_b0,power_mw,43.0396
hdc_b0,setup_slack_ns,0.570692
hdc_b0,synth_cells,44874
hdc_b0,timed_endpoints,35586
hdc_b0,wire_length_um,2.66462e+06
hdc_c0,bench_fill_max,36
hdc_c0,bench_iterations_min,3
hdc_c0,bench_latency_max,1900
hdc_c0,bench_latency_min,1900
hdc_c0,bench_samples_per_cycle,1
hdc_c0,cell_area_um2,994716
hdc_c0,core_area_um2,2.74595e+06
hdc_c0,die_area_um2,2.82318e+06
hdc_c0,excepted_endpoints,2306
hdc_c0,exceptions,8
hdc_c0,hold_slack_ns,0.103184
hdc_c0,max_delays_ns,16.1
hdc_c0,period_ns,6.25
hdc_c0,power_mw,48.9821
hdc_c0,setup_slack_ns,0.155704
hdc_c0,synth_cells,45608
hdc_c0,timed_endpoints,35586
hdc_c0,wire_length_um,2.74719e+06
hdc_c1,bench_fill_max,36
hdc_c1,bench_iterations_min,3
hdc_c1,bench_latency_max,1900
hdc_c1,bench_latency_min,1900
hdc_c1,bench_samples_per_cycle,1
hdc_c1,cell_area_um2,994716
hdc_c1,core_area_um2,2.74595e+06
hdc_c1,die_area_um2,2.82318e+06
hdc_c1,excepted_endpoints,2312
hdc_c1,exceptions,8
hdc_c1,hold_slack_ns,0.103184
hdc_c1,max_delays_ns,16.1
hdc_c1,period_ns,6.25
hdc_c1,power_mw,48.9848
hdc_c1,setup_slack_ns,0.155705
hdc_c1,synth_cells,45442
hdc_c1,timed_endpoints,35596
hdc_c1,wire_length_um,2.75607e+06
hdc_c2,bench_fill_max,36
hdc_c2,bench_iterations_min,3
hdc_c2,bench_latency_max,1900
hdc_c2,bench_latency_min,1900
hdc_c2,bench_samples_per_cycle,1
hdc_c2,cell_area_um2,999562
hdc_c2,core_area_um2,2.74595e+06
hdc_c2,die_area_um2,2.82318e+06
hdc_c2,excepted_endpoints,2312
hdc_c2,exceptions,8
hdc_c2,hold_slack_ns,0.10881
hdc_c2,max_delays_ns,16.1
hdc_c2,period_ns,6.25
hdc_c2,power_mw,43.4099
hdc_c2,setup_slack_ns,0.104279
hdc_c2,synth_cells,45447
hdc_c2,timed_endpoints,35670
hdc_c2,wire_length_um,2.80426e+06
hdc_d0,bench_fill_max,36
hdc_d0,bench_iterations_min,3
hdc_d0,bench_latency_max,1900
hdc_d0,bench_latency_min,1900
hdc_d0,bench_samples_per_cycle,1
hdc_d0,cell_area_um2,968369
hdc_d0,core_area_um2,2.63599e+06
hdc_d0,die_area_um2,2.71164e+06
hdc_d0,excepted_endpoints,2310
hdc_d0,exceptions,8
hdc_d0,hold_slack_ns,0.11398
hdc_d0,max_delays_ns,17
hdc_d0,period_ns,7.142
hdc_d0,power_mw,38.5126
hdc_d0,setup_slack_ns,0.124272
hdc_d0,synth_cells,44609
hdc_d0,timed_endpoints,35036
hdc_d0,wire_length_um,2.35102e+06
