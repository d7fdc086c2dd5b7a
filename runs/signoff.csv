name,figure,value
iqc,bench_envelope_latency_cycles,10
iqc,bench_output_latency_cycles,21
iqc,bench_samples_per_cycle,1
iqc,cell_area_um2,12126.9
iqc,core_area_um2,27151.5
iqc,die_area_um2,28613.9
iqc,excepted_endpoints,144
iqc,exceptions,14
iqc,hold_slack_ns,0.01046
iqc,max_delays_ns,0.8889
iqc,period_ns,0.888889
iqc,power_mw,70.8103
iqc,setup_slack_ns,0.050935
iqc,synth_cells,71862
iqc,timed_endpoints,60774
iqc,wire_length_um,484279
iqc_1200,bench_envelope_latency_cycles,10
iqc_1200,bench_output_latency_cycles,21
iqc_1200,bench_samples_per_cycle,1
iqc_1200,cell_area_um2,12622.9
iqc_1200,core_area_um2,28015.6
iqc_1200,die_area_um2,29500.9
iqc_1200,excepted_endpoints,144
iqc_1200,exceptions,14
iqc_1200,hold_slack_ns,0.005016
iqc_1200,max_delays_ns,0.833
iqc_1200,period_ns,0.83333
iqc_1200,power_mw,75.2085
iqc_1200,setup_slack_ns,0.042499
iqc_1200,synth_cells,76586
iqc_1200,timed_endpoints,60718
iqc_1200,wire_length_um,500394
iqc_1200_fit_eco,bench_envelope_latency_cycles,10
iqc_1200_fit_eco,bench_output_latency_cycles,21
iqc_1200_fit_eco,bench_samples_per_cycle,1
iqc_1200_fit_eco,cell_area_um2,15685.7
iqc_1200_fit_eco,core_area_um2,28015.6
iqc_1200_fit_eco,die_area_um2,29500.9
iqc_1200_fit_eco,excepted_endpoints,144
iqc_1200_fit_eco,exceptions,14
iqc_1200_fit_eco,hold_slack_ns,0.009769
iqc_1200_fit_eco,max_delays_ns,0.833
iqc_1200_fit_eco,period_ns,0.83333
iqc_1200_fit_eco,power_mw,85.521
iqc_1200_fit_eco,setup_slack_ns,0.013551
iqc_1200_fit_eco,synth_cells,93143
iqc_1200_fit_eco,timed_endpoints,75822
iqc_1200_fit_eco,wire_length_um,642189
iqc_lag_eco,bench_envelope_latency_cycles,10
iqc_lag_eco,bench_output_latency_cycles,21
iqc_lag_eco,bench_samples_per_cycle,1
iqc_lag_eco,cell_area_um2,12616.2
iqc_lag_eco,core_area_um2,27151.5
iqc_lag_eco,die_area_um2,28613.9
iqc_lag_eco,excepted_endpoints,144
iqc_lag_eco,exceptions,14
iqc_lag_eco,hold_slack_ns,0.010161
iqc_lag_eco,max_delays_ns,0.8889
iqc_lag_eco,period_ns,0.888889
iqc_lag_eco,power_mw,71.1274
iqc_lag_eco,setup_slack_ns,0.014775
iqc_lag_eco,synth_cells,76752
iqc_lag_eco,timed_endpoints,60718
iqc_lag_eco,wire_length_um,523890
