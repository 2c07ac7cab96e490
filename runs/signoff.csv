name,figure,value
ldet,bench_latency_cycles,87
ldet,bench_samples_per_engine_cycle,1
ldet,cell_area_um2,8521.76
ldet,core_area_um2,15258.3
ldet,die_area_um2,16707
ldet,excepted_endpoints,1788
ldet,exceptions,16
ldet,hold_slack_ns,0.009229
ldet,max_delays_ns,33.333
ldet,period_ns,1.111
ldet,power_mw,70.7825
ldet,setup_slack_ns,0.138983
ldet,synth_cells,47438
ldet,timed_endpoints,40818
ldet,wire_length_um,286293
ldet3,bench_latency_cycles,90
ldet3,bench_samples_per_engine_cycle,1
ldet3,cell_area_um2,6426.72
ldet3,core_area_um2,12032.9
ldet3,die_area_um2,13355.8
ldet3,excepted_endpoints,1784
ldet3,exceptions,16
ldet3,hold_slack_ns,0.009015
ldet3,max_delays_ns,33.333
ldet3,period_ns,1.111
ldet3,power_mw,57.4349
ldet3,setup_slack_ns,0.025618
ldet3,synth_cells,35307
ldet3,timed_endpoints,32124
ldet3,wire_length_um,222714
ldet3_eco,bench_latency_cycles,90
ldet3_eco,bench_samples_per_engine_cycle,1
ldet3_eco,cell_area_um2,6426.72
ldet3_eco,core_area_um2,12032.9
ldet3_eco,die_area_um2,13355.8
ldet3_eco,excepted_endpoints,1786
ldet3_eco,exceptions,16
ldet3_eco,hold_slack_ns,0.009015
ldet3_eco,max_delays_ns,33.333
ldet3_eco,period_ns,1.111
ldet3_eco,power_mw,57.4368
ldet3_eco,setup_slack_ns,0.025618
ldet3_eco,synth_cells,36211
ldet3_eco,timed_endpoints,32128
ldet3_eco,wire_length_um,222933
ldet_1000,bench_latency_cycles,87
ldet_1000,bench_samples_per_engine_cycle,1
ldet_1000,cell_area_um2,8521.76
ldet_1000,core_area_um2,15258.3
ldet_1000,die_area_um2,16707
ldet_1000,excepted_endpoints,1788
ldet_1000,exceptions,16
ldet_1000,hold_slack_ns,0.009229
ldet_1000,max_delays_ns,33
ldet_1000,period_ns,1
ldet_1000,power_mw,78.3846
ldet_1000,setup_slack_ns,0.027983
ldet_1000,synth_cells,47438
ldet_1000,timed_endpoints,40818
ldet_1000,wire_length_um,286293
ldet_1000_eco,bench_latency_cycles,87
ldet_1000_eco,bench_samples_per_engine_cycle,1
ldet_1000_eco,cell_area_um2,8521.76
ldet_1000_eco,core_area_um2,15258.3
ldet_1000_eco,die_area_um2,16707
ldet_1000_eco,excepted_endpoints,1790
ldet_1000_eco,exceptions,16
ldet_1000_eco,hold_slack_ns,0.009229
ldet_1000_eco,max_delays_ns,33
ldet_1000_eco,period_ns,1
ldet_1000_eco,power_mw,78.3855
ldet_1000_eco,setup_slack_ns,0.027983
ldet_1000_eco,synth_cells,47386
ldet_1000_eco,timed_endpoints,40822
ldet_1000_eco,wire_length_um,286496
ldet_eco,bench_latency_cycles,87
ldet_eco,bench_samples_per_engine_cycle,1
ldet_eco,cell_area_um2,8521.76
ldet_eco,core_area_um2,15258.3
ldet_eco,die_area_um2,16707
ldet_eco,excepted_endpoints,1790
ldet_eco,exceptions,16
ldet_eco,hold_slack_ns,0.009229
ldet_eco,max_delays_ns,33.333
ldet_eco,period_ns,1.111
ldet_eco,power_mw,70.7834
ldet_eco,setup_slack_ns,0.138983
ldet_eco,synth_cells,47386
ldet_eco,timed_endpoints,40822
ldet_eco,wire_length_um,286496
