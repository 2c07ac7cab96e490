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
