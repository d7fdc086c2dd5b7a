name,figure,value
iqc,bench_envelope_latency_cycles,10
iqc,bench_output_latency_cycles,21
iqc,bench_samples_per_cycle,1
iqc,cell_area_um2,12082.6
iqc,core_area_um2,27121.4
iqc,die_area_um2,28582.9
iqc,excepted_endpoints,140
iqc,exceptions,14
iqc,hold_slack_ns,0.005335
iqc,max_delays_ns,0.8889
iqc,period_ns,0.888889
iqc,power_mw,70.6014
iqc,setup_slack_ns,0.072579
iqc,synth_cells,71775
iqc,timed_endpoints,60594
iqc,wire_length_um,471495
