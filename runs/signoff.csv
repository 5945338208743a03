name,figure,value
rsdec,bench_cycles_per_codeword,60
rsdec,bench_first_trial_latency,58
rsdec,bench_roots_per_cycle,8
rsdec,cell_area_um2,831999
rsdec,core_area_um2,2.51406e+06
rsdec,die_area_um2,2.58704e+06
rsdec,excepted_endpoints,9840
rsdec,exceptions,14
rsdec,first_trial_latency_margin,-4
rsdec,hold_slack_ns,0.048886
rsdec,max_delays_ns,7.142
rsdec,period_ns,7.142
rsdec,power_mw,58.9297
rsdec,setup_slack_ns,0.438374
rsdec,synth_cells,42808
rsdec,timed_endpoints,34572
rsdec,wire_length_um,3.50399e+06
rsdec_160,bench_cycles_per_codeword,60
rsdec_160,bench_first_trial_latency,58
rsdec_160,bench_roots_per_cycle,8
rsdec_160,cell_area_um2,853530
rsdec_160,core_area_um2,2.51406e+06
rsdec_160,die_area_um2,2.58704e+06
rsdec_160,excepted_endpoints,9904
rsdec_160,exceptions,14
rsdec_160,first_trial_latency_margin,-4
rsdec_160,hold_slack_ns,0.06436
rsdec_160,max_delays_ns,13.392
rsdec_160,period_ns,6.25
rsdec_160,power_mw,67.1493
rsdec_160,setup_slack_ns,0.26068
rsdec_160,synth_cells,42961
rsdec_160,timed_endpoints,34732
rsdec_160,wire_length_um,3.46716e+06
rsdec_160_eco2,bench_cycles_per_codeword,60
rsdec_160_eco2,bench_first_trial_latency,58
rsdec_160_eco2,bench_roots_per_cycle,8
rsdec_160_eco2,cell_area_um2,879988
rsdec_160_eco2,core_area_um2,2.51406e+06
rsdec_160_eco2,die_area_um2,2.58704e+06
rsdec_160_eco2,excepted_endpoints,9904
rsdec_160_eco2,exceptions,14
rsdec_160_eco2,first_trial_latency_margin,-4
rsdec_160_eco2,hold_slack_ns,0.045528
rsdec_160_eco2,max_delays_ns,13.392
rsdec_160_eco2,period_ns,6.25
rsdec_160_eco2,power_mw,68.5346
rsdec_160_eco2,setup_slack_ns,0.141628
rsdec_160_eco2,synth_cells,43011
rsdec_160_eco2,timed_endpoints,34732
rsdec_160_eco2,wire_length_um,3.49626e+06
rsdec_160_spares,bench_cycles_per_codeword,60
rsdec_160_spares,bench_first_trial_latency,58
rsdec_160_spares,bench_roots_per_cycle,8
rsdec_160_spares,cell_area_um2,879988
rsdec_160_spares,core_area_um2,2.51406e+06
rsdec_160_spares,die_area_um2,2.58704e+06
rsdec_160_spares,excepted_endpoints,9904
rsdec_160_spares,exceptions,14
rsdec_160_spares,first_trial_latency_margin,-4
rsdec_160_spares,hold_slack_ns,0.045528
rsdec_160_spares,max_delays_ns,13.392
rsdec_160_spares,period_ns,6.25
rsdec_160_spares,power_mw,68.5341
rsdec_160_spares,setup_slack_ns,0.141628
rsdec_160_spares,synth_cells,42961
rsdec_160_spares,timed_endpoints,34732
rsdec_160_spares,wire_length_um,3.49602e+06
rsdec_compact,bench_cycles_per_codeword,60
rsdec_compact,bench_first_trial_latency,58
rsdec_compact,bench_roots_per_cycle,8
rsdec_compact,cell_area_um2,850874
rsdec_compact,core_area_um2,2.07827e+06
rsdec_compact,die_area_um2,2.14659e+06
rsdec_compact,excepted_endpoints,9904
rsdec_compact,exceptions,14
rsdec_compact,first_trial_latency_margin,-4
rsdec_compact,hold_slack_ns,0.072772
rsdec_compact,max_delays_ns,7.142
rsdec_compact,period_ns,7.142
rsdec_compact,power_mw,61.3857
rsdec_compact,setup_slack_ns,0.316496
rsdec_compact,synth_cells,42893
rsdec_compact,timed_endpoints,34732
rsdec_compact,wire_length_um,3.42965e+06
rsdec_eco1,bench_cycles_per_codeword,60
rsdec_eco1,bench_first_trial_latency,58
rsdec_eco1,bench_roots_per_cycle,8
rsdec_eco1,cell_area_um2,836366
rsdec_eco1,core_area_um2,2.51406e+06
rsdec_eco1,die_area_um2,2.58704e+06
rsdec_eco1,excepted_endpoints,9904
rsdec_eco1,exceptions,14
rsdec_eco1,first_trial_latency_margin,-4
rsdec_eco1,hold_slack_ns,0.070257
rsdec_eco1,max_delays_ns,7.142
rsdec_eco1,period_ns,7.142
rsdec_eco1,power_mw,59.1888
rsdec_eco1,setup_slack_ns,0.438376
rsdec_eco1,synth_cells,43035
rsdec_eco1,timed_endpoints,34732
rsdec_eco1,wire_length_um,3.53502e+06
rsdec_final,bench_cycles_per_codeword,60
rsdec_final,bench_first_trial_latency,66
rsdec_final,bench_roots_per_cycle,8
rsdec_final,cell_area_um2,835548
rsdec_final,core_area_um2,2.51406e+06
rsdec_final,die_area_um2,2.58704e+06
rsdec_final,excepted_endpoints,9886
rsdec_final,exceptions,14
rsdec_final,first_trial_latency_margin,-4
rsdec_final,hold_slack_ns,0.081071
rsdec_final,max_delays_ns,7.142
rsdec_final,period_ns,7.142
rsdec_final,power_mw,59.531
rsdec_final,setup_slack_ns,0.309374
rsdec_final,synth_cells,42951
rsdec_final,timed_endpoints,34730
rsdec_final,wire_length_um,3.46541e+06
rsdec_final_160,bench_cycles_per_codeword,60
rsdec_final_160,bench_first_trial_latency,66
rsdec_final_160,bench_roots_per_cycle,8
rsdec_final_160,cell_area_um2,852126
rsdec_final_160,core_area_um2,2.51406e+06
rsdec_final_160,die_area_um2,2.58704e+06
rsdec_final_160,excepted_endpoints,9950
rsdec_final_160,exceptions,14
rsdec_final_160,first_trial_latency_margin,-4
rsdec_final_160,hold_slack_ns,0.065894
rsdec_final_160,max_delays_ns,13.392
rsdec_final_160,period_ns,6.25
rsdec_final_160,power_mw,67.7719
rsdec_final_160,setup_slack_ns,0.257169
rsdec_final_160,synth_cells,43028
rsdec_final_160,timed_endpoints,34890
rsdec_final_160,wire_length_um,3.48193e+06
rsdec_final_160_eco2,bench_cycles_per_codeword,60
rsdec_final_160_eco2,bench_first_trial_latency,66
rsdec_final_160_eco2,bench_roots_per_cycle,8
rsdec_final_160_eco2,cell_area_um2,877939
rsdec_final_160_eco2,core_area_um2,2.51406e+06
rsdec_final_160_eco2,die_area_um2,2.58704e+06
rsdec_final_160_eco2,excepted_endpoints,9950
rsdec_final_160_eco2,exceptions,14
rsdec_final_160_eco2,first_trial_latency_margin,-4
rsdec_final_160_eco2,hold_slack_ns,0.07544
rsdec_final_160_eco2,max_delays_ns,13.392
rsdec_final_160_eco2,period_ns,6.25
rsdec_final_160_eco2,power_mw,68.9334
rsdec_final_160_eco2,setup_slack_ns,0.207681
rsdec_final_160_eco2,synth_cells,43079
rsdec_final_160_eco2,timed_endpoints,34890
rsdec_final_160_eco2,wire_length_um,3.51532e+06
rsdec_final_160_spares,bench_cycles_per_codeword,60
rsdec_final_160_spares,bench_first_trial_latency,66
rsdec_final_160_spares,bench_roots_per_cycle,8
rsdec_final_160_spares,cell_area_um2,877939
rsdec_final_160_spares,core_area_um2,2.51406e+06
rsdec_final_160_spares,die_area_um2,2.58704e+06
rsdec_final_160_spares,excepted_endpoints,9950
rsdec_final_160_spares,exceptions,14
rsdec_final_160_spares,first_trial_latency_margin,-4
rsdec_final_160_spares,hold_slack_ns,0.075445
rsdec_final_160_spares,max_delays_ns,13.392
rsdec_final_160_spares,period_ns,6.25
rsdec_final_160_spares,power_mw,68.9327
rsdec_final_160_spares,setup_slack_ns,0.207681
rsdec_final_160_spares,synth_cells,43028
rsdec_final_160_spares,timed_endpoints,34890
rsdec_final_160_spares,wire_length_um,3.51403e+06
rsdec_final_compact,bench_cycles_per_codeword,60
rsdec_final_compact,bench_first_trial_latency,66
rsdec_final_compact,bench_roots_per_cycle,8
rsdec_final_compact,cell_area_um2,848036
rsdec_final_compact,core_area_um2,2.07827e+06
rsdec_final_compact,die_area_um2,2.14659e+06
rsdec_final_compact,excepted_endpoints,9950
rsdec_final_compact,exceptions,14
rsdec_final_compact,first_trial_latency_margin,-4
rsdec_final_compact,hold_slack_ns,0.054908
rsdec_final_compact,max_delays_ns,7.142
rsdec_final_compact,period_ns,7.142
rsdec_final_compact,power_mw,60.2469
rsdec_final_compact,setup_slack_ns,0.062461
rsdec_final_compact,synth_cells,42909
rsdec_final_compact,timed_endpoints,34890
rsdec_final_compact,wire_length_um,3.40473e+06
rsdec_final_eco1,bench_cycles_per_codeword,60
rsdec_final_eco1,bench_first_trial_latency,66
rsdec_final_eco1,bench_roots_per_cycle,8
rsdec_final_eco1,cell_area_um2,839497
rsdec_final_eco1,core_area_um2,2.51406e+06
rsdec_final_eco1,die_area_um2,2.58704e+06
rsdec_final_eco1,excepted_endpoints,9950
rsdec_final_eco1,exceptions,14
rsdec_final_eco1,first_trial_latency_margin,-4
rsdec_final_eco1,hold_slack_ns,0.077588
rsdec_final_eco1,max_delays_ns,7.142
rsdec_final_eco1,period_ns,7.142
rsdec_final_eco1,power_mw,59.7936
rsdec_final_eco1,setup_slack_ns,0.309374
rsdec_final_eco1,synth_cells,43198
rsdec_final_eco1,timed_endpoints,34890
rsdec_final_eco1,wire_length_um,3.51632e+06
