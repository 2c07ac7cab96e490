name,figure,value
ldet,bench_latency_cycles,87
ldet,bench_samples_per_engine_cycle,1
ldet,cell_area_um2,8251.06
ldet,core_area_um2,15258.3
ldet,die_area_um2,16707
ldet,excepted_endpoints,1790
ldet,exceptions,16
ldet,hold_slack_ns,0.010788
ldet,max_delays_ns,33.333
ldet,period_ns,1.111
ldet,power_mw,66.9571
ldet,setup_slack_ns,0.140105
ldet,standard_cell_power_mw,25.024
ldet,synth_cells,47036
ldet,timed_endpoints,41178
ldet,wire_length_um,276661
ldet3,bench_latency_cycles,90
ldet3,bench_samples_per_engine_cycle,1
ldet3,cell_area_um2,6255.51
ldet3,core_area_um2,12032.9
ldet3,die_area_um2,13355.8
ldet3,excepted_endpoints,1786
ldet3,exceptions,16
ldet3,hold_slack_ns,0.009317
ldet3,max_delays_ns,33.333
ldet3,period_ns,1.111
ldet3,power_mw,54.1671
ldet3,setup_slack_ns,0.029558
ldet3,standard_cell_power_mw,19.2141
ldet3,synth_cells,35631
ldet3,timed_endpoints,32470
ldet3,wire_length_um,210851
ldet_1000,bench_latency_cycles,87
ldet_1000,bench_samples_per_engine_cycle,1
ldet_1000,cell_area_um2,8251.06
ldet_1000,core_area_um2,15258.3
ldet_1000,die_area_um2,16707
ldet_1000,excepted_endpoints,1790
ldet_1000,exceptions,16
ldet_1000,hold_slack_ns,0.010788
ldet_1000,max_delays_ns,33
ldet_1000,period_ns,1
ldet_1000,power_mw,74.1639
ldet_1000,setup_slack_ns,0.029104
ldet_1000,standard_cell_power_mw,27.6749
ldet_1000,synth_cells,47036
ldet_1000,timed_endpoints,41178
ldet_1000,wire_length_um,276661
