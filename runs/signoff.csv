name,figure,value
iqc,bench_envelope_latency_cycles,10
iqc,bench_output_latency_cycles,21
iqc,bench_samples_per_cycle,1
iqc,cell_area_um2,12130.3
iqc,core_area_um2,27159
iqc,die_area_um2,28621.7
iqc,excepted_endpoints,144
iqc,exceptions,14
iqc,hold_slack_ns,0.010606
iqc,max_delays_ns,0.8889
iqc,period_ns,0.888889
iqc,power_mw,71.1737
iqc,setup_slack_ns,0.049293
iqc,synth_cells,71848
iqc,timed_endpoints,60750
iqc,wire_length_um,483070
iqc_1200,bench_envelope_latency_cycles,10
iqc_1200,bench_output_latency_cycles,21
iqc_1200,bench_samples_per_cycle,1
iqc_1200,cell_area_um2,12557.1
iqc_1200,core_area_um2,27985
iqc_1200,die_area_um2,29469.4
iqc_1200,excepted_endpoints,144
iqc_1200,exceptions,14
iqc_1200,hold_slack_ns,0.011035
iqc_1200,max_delays_ns,0.833
iqc_1200,period_ns,0.83333
iqc_1200,power_mw,75.0387
iqc_1200,setup_slack_ns,0.046013
iqc_1200,synth_cells,76057
iqc_1200,timed_endpoints,60694
iqc_1200,wire_length_um,504656
iqc_1200_fit_eco,bench_envelope_latency_cycles,10
iqc_1200_fit_eco,bench_output_latency_cycles,21
iqc_1200_fit_eco,bench_samples_per_cycle,1
iqc_1200_fit_eco,cell_area_um2,15588.6
iqc_1200_fit_eco,core_area_um2,27985
iqc_1200_fit_eco,die_area_um2,29469.4
iqc_1200_fit_eco,excepted_endpoints,144
iqc_1200_fit_eco,exceptions,14
iqc_1200_fit_eco,hold_slack_ns,0.010017
iqc_1200_fit_eco,max_delays_ns,0.833
iqc_1200_fit_eco,period_ns,0.83333
iqc_1200_fit_eco,power_mw,85.5451
iqc_1200_fit_eco,setup_slack_ns,0.013004
iqc_1200_fit_eco,synth_cells,92233
iqc_1200_fit_eco,timed_endpoints,75798
iqc_1200_fit_eco,wire_length_um,643382
iqc_lag_eco,bench_envelope_latency_cycles,10
iqc_lag_eco,bench_output_latency_cycles,21
iqc_lag_eco,bench_samples_per_cycle,1
iqc_lag_eco,cell_area_um2,12632.1
iqc_lag_eco,core_area_um2,27159
iqc_lag_eco,die_area_um2,28621.7
iqc_lag_eco,excepted_endpoints,144
iqc_lag_eco,exceptions,14
iqc_lag_eco,hold_slack_ns,0.010184
iqc_lag_eco,max_delays_ns,0.8889
iqc_lag_eco,period_ns,0.888889
iqc_lag_eco,power_mw,71.4612
iqc_lag_eco,setup_slack_ns,0.012243
iqc_lag_eco,synth_cells,76997
iqc_lag_eco,timed_endpoints,60694
iqc_lag_eco,wire_length_um,527024
