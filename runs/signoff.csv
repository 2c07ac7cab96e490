name,figure,value
ldet,bench_latency_cycles,87
ldet,bench_samples_per_engine_cycle,1
ldet,cell_area_um2,8283.06
ldet,core_area_um2,15258.3
ldet,die_area_um2,16707
ldet,excepted_endpoints,1806
ldet,exceptions,18
ldet,hold_slack_ns,0.009915
ldet,max_delays_ns,33.333
ldet,period_ns,1.111
ldet,power_mw,67.1837
ldet,setup_slack_ns,0.135441
ldet,standard_cell_power_mw,25.2489
ldet,synth_cells,47279
ldet,timed_endpoints,41198
ldet,wire_length_um,282696
ldet3,bench_latency_cycles,90
ldet3,bench_samples_per_engine_cycle,1
ldet3,cell_area_um2,6231.07
ldet3,core_area_um2,12032.9
ldet3,die_area_um2,13355.8
ldet3,excepted_endpoints,1802
ldet3,exceptions,18
ldet3,hold_slack_ns,0.01015
ldet3,max_delays_ns,33.333
ldet3,period_ns,1.111
ldet3,power_mw,54.1506
ldet3,setup_slack_ns,0.031229
ldet3,standard_cell_power_mw,19.1966
ldet3,synth_cells,34786
ldet3,timed_endpoints,32490
ldet3,wire_length_um,215843
ldet_1000,bench_latency_cycles,87
ldet_1000,bench_samples_per_engine_cycle,1
ldet_1000,cell_area_um2,8283.06
ldet_1000,core_area_um2,15258.3
ldet_1000,die_area_um2,16707
ldet_1000,excepted_endpoints,1806
ldet_1000,exceptions,18
ldet_1000,hold_slack_ns,0.009915
ldet_1000,max_delays_ns,33
ldet_1000,period_ns,1
ldet_1000,power_mw,74.4144
ldet_1000,setup_slack_ns,0.024441
ldet_1000,standard_cell_power_mw,27.9234
ldet_1000,synth_cells,47279
ldet_1000,timed_endpoints,41198
ldet_1000,wire_length_um,282696
