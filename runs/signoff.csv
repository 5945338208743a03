name,figure,value
rsdec,bench_cycles_per_codeword,60
rsdec,bench_first_trial_latency,58
rsdec,bench_roots_per_cycle,8
rsdec,cell_area_um2,834002
rsdec,core_area_um2,2.51406e+06
rsdec,die_area_um2,2.58704e+06
rsdec,excepted_endpoints,9840
rsdec,exceptions,14
rsdec,first_trial_latency_margin,-4
rsdec,hold_slack_ns,0.073938
rsdec,max_delays_ns,7.142
rsdec,period_ns,7.142
rsdec,power_mw,60.9871
rsdec,setup_slack_ns,0.468217
rsdec,synth_cells,42757
rsdec,timed_endpoints,34572
rsdec,wire_length_um,3.52368e+06
rsdec_160,bench_cycles_per_codeword,60
rsdec_160,bench_first_trial_latency,58
rsdec_160,bench_roots_per_cycle,8
rsdec_160,cell_area_um2,849152
rsdec_160,core_area_um2,2.51406e+06
rsdec_160,die_area_um2,2.58704e+06
rsdec_160,excepted_endpoints,9904
rsdec_160,exceptions,14
rsdec_160,first_trial_latency_margin,-4
rsdec_160,hold_slack_ns,0.072508
rsdec_160,max_delays_ns,13.392
rsdec_160,period_ns,6.25
rsdec_160,power_mw,69.832
rsdec_160,setup_slack_ns,0.143274
rsdec_160,synth_cells,42747
rsdec_160,timed_endpoints,34732
rsdec_160,wire_length_um,3.53727e+06
rsdec_160_eco2,bench_cycles_per_codeword,60
rsdec_160_eco2,bench_first_trial_latency,58
rsdec_160_eco2,bench_roots_per_cycle,8
rsdec_160_eco2,cell_area_um2,875374
rsdec_160_eco2,core_area_um2,2.51406e+06
rsdec_160_eco2,die_area_um2,2.58704e+06
rsdec_160_eco2,excepted_endpoints,9904
rsdec_160_eco2,exceptions,14
rsdec_160_eco2,first_trial_latency_margin,-4
rsdec_160_eco2,hold_slack_ns,0.026133
rsdec_160_eco2,max_delays_ns,13.392
rsdec_160_eco2,period_ns,6.25
rsdec_160_eco2,power_mw,71.2183
rsdec_160_eco2,setup_slack_ns,0.127661
rsdec_160_eco2,synth_cells,42786
rsdec_160_eco2,timed_endpoints,34732
rsdec_160_eco2,wire_length_um,3.55059e+06
rsdec_160_spares,bench_cycles_per_codeword,60
rsdec_160_spares,bench_first_trial_latency,58
rsdec_160_spares,bench_roots_per_cycle,8
rsdec_160_spares,cell_area_um2,875374
rsdec_160_spares,core_area_um2,2.51406e+06
rsdec_160_spares,die_area_um2,2.58704e+06
rsdec_160_spares,excepted_endpoints,9904
rsdec_160_spares,exceptions,14
rsdec_160_spares,first_trial_latency_margin,-4
rsdec_160_spares,hold_slack_ns,0.026133
rsdec_160_spares,max_delays_ns,13.392
rsdec_160_spares,period_ns,6.25
rsdec_160_spares,power_mw,71.2179
rsdec_160_spares,setup_slack_ns,0.127661
rsdec_160_spares,synth_cells,42747
rsdec_160_spares,timed_endpoints,34732
rsdec_160_spares,wire_length_um,3.55004e+06
rsdec_compact,bench_cycles_per_codeword,60
rsdec_compact,bench_first_trial_latency,58
rsdec_compact,bench_roots_per_cycle,8
rsdec_compact,cell_area_um2,849791
rsdec_compact,core_area_um2,2.07827e+06
rsdec_compact,die_area_um2,2.14659e+06
rsdec_compact,excepted_endpoints,9904
rsdec_compact,exceptions,14
rsdec_compact,first_trial_latency_margin,-4
rsdec_compact,hold_slack_ns,0.075681
rsdec_compact,max_delays_ns,7.142
rsdec_compact,period_ns,7.142
rsdec_compact,power_mw,62.6512
rsdec_compact,setup_slack_ns,0.173686
rsdec_compact,synth_cells,42845
rsdec_compact,timed_endpoints,34732
rsdec_compact,wire_length_um,3.41293e+06
rsdec_eco1,bench_cycles_per_codeword,60
rsdec_eco1,bench_first_trial_latency,58
rsdec_eco1,bench_roots_per_cycle,8
rsdec_eco1,cell_area_um2,837950
rsdec_eco1,core_area_um2,2.51406e+06
rsdec_eco1,die_area_um2,2.58704e+06
rsdec_eco1,excepted_endpoints,9904
rsdec_eco1,exceptions,14
rsdec_eco1,first_trial_latency_margin,-4
rsdec_eco1,hold_slack_ns,0.073174
rsdec_eco1,max_delays_ns,7.142
rsdec_eco1,period_ns,7.142
rsdec_eco1,power_mw,61.2423
rsdec_eco1,setup_slack_ns,0.473534
rsdec_eco1,synth_cells,42983
rsdec_eco1,timed_endpoints,34732
rsdec_eco1,wire_length_um,3.57042e+06
rsdec_final,bench_cycles_per_codeword,60
rsdec_final,bench_first_trial_latency,64
rsdec_final,bench_roots_per_cycle,8
rsdec_final,cell_area_um2,899505
rsdec_final,core_area_um2,2.51406e+06
rsdec_final,die_area_um2,2.58704e+06
rsdec_final,excepted_endpoints,10302
rsdec_final,exceptions,14
rsdec_final,first_trial_latency_margin,-6
rsdec_final,hold_slack_ns,0.064243
rsdec_final,max_delays_ns,7.142
rsdec_final,period_ns,7.142
rsdec_final,power_mw,64.4494
rsdec_final,setup_slack_ns,0.550157
rsdec_final,synth_cells,46962
rsdec_final,timed_endpoints,36442
rsdec_final,wire_length_um,3.8036e+06
rsdec_final_160,bench_cycles_per_codeword,60
rsdec_final_160,bench_first_trial_latency,64
rsdec_final_160,bench_roots_per_cycle,8
rsdec_final_160,cell_area_um2,915864
rsdec_final_160,core_area_um2,2.51406e+06
rsdec_final_160,die_area_um2,2.58704e+06
rsdec_final_160,excepted_endpoints,10366
rsdec_final_160,exceptions,14
rsdec_final_160,first_trial_latency_margin,-6
rsdec_final_160,hold_slack_ns,0.068801
rsdec_final_160,max_delays_ns,13.392
rsdec_final_160,period_ns,6.25
rsdec_final_160,power_mw,73.5091
rsdec_final_160,setup_slack_ns,0.068269
rsdec_final_160,synth_cells,47108
rsdec_final_160,timed_endpoints,36602
rsdec_final_160,wire_length_um,3.8398e+06
rsdec_final_160_eco2,bench_cycles_per_codeword,60
rsdec_final_160_eco2,bench_first_trial_latency,64
rsdec_final_160_eco2,bench_roots_per_cycle,8
rsdec_final_160_eco2,cell_area_um2,944261
rsdec_final_160_eco2,core_area_um2,2.51406e+06
rsdec_final_160_eco2,die_area_um2,2.58704e+06
rsdec_final_160_eco2,excepted_endpoints,10366
rsdec_final_160_eco2,exceptions,14
rsdec_final_160_eco2,first_trial_latency_margin,-6
rsdec_final_160_eco2,hold_slack_ns,0.067268
rsdec_final_160_eco2,max_delays_ns,13.392
rsdec_final_160_eco2,period_ns,6.25
rsdec_final_160_eco2,power_mw,74.7462
rsdec_final_160_eco2,setup_slack_ns,0.112712
rsdec_final_160_eco2,synth_cells,47151
rsdec_final_160_eco2,timed_endpoints,36602
rsdec_final_160_eco2,wire_length_um,3.87144e+06
rsdec_final_160_spares,bench_cycles_per_codeword,60
rsdec_final_160_spares,bench_first_trial_latency,64
rsdec_final_160_spares,bench_roots_per_cycle,8
rsdec_final_160_spares,cell_area_um2,944261
rsdec_final_160_spares,core_area_um2,2.51406e+06
rsdec_final_160_spares,die_area_um2,2.58704e+06
rsdec_final_160_spares,excepted_endpoints,10366
rsdec_final_160_spares,exceptions,14
rsdec_final_160_spares,first_trial_latency_margin,-6
rsdec_final_160_spares,hold_slack_ns,0.067198
rsdec_final_160_spares,max_delays_ns,13.392
rsdec_final_160_spares,period_ns,6.25
rsdec_final_160_spares,power_mw,74.7461
rsdec_final_160_spares,setup_slack_ns,0.112712
rsdec_final_160_spares,synth_cells,47108
rsdec_final_160_spares,timed_endpoints,36602
rsdec_final_160_spares,wire_length_um,3.87094e+06
rsdec_final_compact,bench_cycles_per_codeword,60
rsdec_final_compact,bench_first_trial_latency,64
rsdec_final_compact,bench_roots_per_cycle,8
rsdec_final_compact,cell_area_um2,918770
rsdec_final_compact,core_area_um2,2.07827e+06
rsdec_final_compact,die_area_um2,2.14659e+06
rsdec_final_compact,excepted_endpoints,10366
rsdec_final_compact,exceptions,14
rsdec_final_compact,first_trial_latency_margin,-6
rsdec_final_compact,hold_slack_ns,0.059745
rsdec_final_compact,max_delays_ns,7.142
rsdec_final_compact,period_ns,7.142
rsdec_final_compact,power_mw,65.562
rsdec_final_compact,setup_slack_ns,0.188439
rsdec_final_compact,synth_cells,46997
rsdec_final_compact,timed_endpoints,36602
rsdec_final_compact,wire_length_um,3.66173e+06
rsdec_final_eco1,bench_cycles_per_codeword,60
rsdec_final_eco1,bench_first_trial_latency,64
rsdec_final_eco1,bench_roots_per_cycle,8
rsdec_final_eco1,cell_area_um2,903731
rsdec_final_eco1,core_area_um2,2.51406e+06
rsdec_final_eco1,die_area_um2,2.58704e+06
rsdec_final_eco1,excepted_endpoints,10366
rsdec_final_eco1,exceptions,14
rsdec_final_eco1,first_trial_latency_margin,-6
rsdec_final_eco1,hold_slack_ns,0.064281
rsdec_final_eco1,max_delays_ns,7.142
rsdec_final_eco1,period_ns,7.142
rsdec_final_eco1,power_mw,64.7154
rsdec_final_eco1,setup_slack_ns,0.097116
rsdec_final_eco1,synth_cells,47187
rsdec_final_eco1,timed_endpoints,36602
rsdec_final_eco1,wire_length_um,3.85691e+06
