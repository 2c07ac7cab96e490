name,figure,value
ldet,bench_latency_cycles,87
ldet,bench_samples_per_engine_cycle,1
ldet,cell_area_um2,8119.97
ldet,core_area_um2,15258.3
ldet,die_area_um2,16707
ldet,excepted_endpoints,1736
ldet,exceptions,14
ldet,hold_slack_ns,0.009778
ldet,max_delays_ns,33.333
ldet,period_ns,1.111
ldet,power_mw,70.485
ldet,setup_slack_ns,0.029711
ldet,synth_cells,45002
ldet,timed_endpoints,40602
ldet,wire_length_um,275467
ldet_eco,bench_latency_cycles,87
ldet_eco,bench_samples_per_engine_cycle,1
ldet_eco,cell_area_um2,8159.57
ldet_eco,core_area_um2,15258.3
ldet_eco,die_area_um2,16707
ldet_eco,excepted_endpoints,1792
ldet_eco,exceptions,16
ldet_eco,hold_slack_ns,0.00602
ldet_eco,max_delays_ns,33.333
ldet_eco,period_ns,1.111
ldet_eco,power_mw,70.4947
ldet_eco,setup_slack_ns,0.029711
ldet_eco,synth_cells,45030
ldet_eco,timed_endpoints,40820
ldet_eco,wire_length_um,278112
