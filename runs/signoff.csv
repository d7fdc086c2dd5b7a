name,figure,value
iqc,bench_envelope_latency_cycles,10
iqc,bench_output_latency_cycles,21
iqc,bench_samples_per_cycle,1
iqc,cell_area_um2,12150.7
iqc,core_area_um2,27151.5
iqc,die_area_um2,28613.9
iqc,excepted_endpoints,148
iqc,exceptions,14
iqc,hold_slack_ns,0.010955
iqc,max_delays_ns,0.8889
iqc,period_ns,0.888889
iqc,power_mw,70.727
iqc,setup_slack_ns,0.070212
iqc,synth_cells,71867
iqc,timed_endpoints,60722
iqc,wire_length_um,486531
iqc_1200,bench_envelope_latency_cycles,10
iqc_1200,bench_output_latency_cycles,21
iqc_1200,bench_samples_per_cycle,1
iqc_1200,cell_area_um2,12537.5
iqc_1200,core_area_um2,28023.2
iqc_1200,die_area_um2,29508.8
iqc_1200,excepted_endpoints,148
iqc_1200,exceptions,14
iqc_1200,hold_slack_ns,0.010666
iqc_1200,max_delays_ns,0.833
iqc_1200,period_ns,0.83333
iqc_1200,power_mw,74.9148
iqc_1200,setup_slack_ns,0.021264
iqc_1200,synth_cells,76763
iqc_1200,timed_endpoints,60666
iqc_1200,wire_length_um,501380
iqc_1200_fit_eco,bench_envelope_latency_cycles,10
iqc_1200_fit_eco,bench_output_latency_cycles,21
iqc_1200_fit_eco,bench_samples_per_cycle,1
iqc_1200_fit_eco,cell_area_um2,15533
iqc_1200_fit_eco,core_area_um2,28023.2
iqc_1200_fit_eco,die_area_um2,29508.8
iqc_1200_fit_eco,excepted_endpoints,148
iqc_1200_fit_eco,exceptions,14
iqc_1200_fit_eco,hold_slack_ns,0.010018
iqc_1200_fit_eco,max_delays_ns,0.833
iqc_1200_fit_eco,period_ns,0.83333
iqc_1200_fit_eco,power_mw,84.9577
iqc_1200_fit_eco,setup_slack_ns,0.009745
iqc_1200_fit_eco,synth_cells,92417
iqc_1200_fit_eco,timed_endpoints,75770
iqc_1200_fit_eco,wire_length_um,657670
iqc_lag_eco,bench_envelope_latency_cycles,10
iqc_lag_eco,bench_output_latency_cycles,21
iqc_lag_eco,bench_samples_per_cycle,1
iqc_lag_eco,cell_area_um2,12669.3
iqc_lag_eco,core_area_um2,27151.5
iqc_lag_eco,die_area_um2,28613.9
iqc_lag_eco,excepted_endpoints,148
iqc_lag_eco,exceptions,14
iqc_lag_eco,hold_slack_ns,0.010029
iqc_lag_eco,max_delays_ns,0.8889
iqc_lag_eco,period_ns,0.888889
iqc_lag_eco,power_mw,70.7556
iqc_lag_eco,setup_slack_ns,0.028237
iqc_lag_eco,synth_cells,77208
iqc_lag_eco,timed_endpoints,60666
iqc_lag_eco,wire_length_um,524363
