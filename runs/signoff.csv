name,figure,value
dssm,bench_antenna_symbol_cycles,2431
dssm,bench_cycles,83992
dssm,bench_latency_cycles,6192
dssm,cell_area_um2,7251.83
dssm,core_area_um2,47772.5
dssm,die_area_um2,49687.5
dssm,excepted_endpoints,378
dssm,exceptions,10
dssm,hold_slack_ns,0.00787
dssm,max_delays_ns,0.8888
dssm,period_ns,0.8888
dssm,power_mw,52.6452
dssm,setup_slack_ns,0.035298
dssm,synth_cells,36626
dssm,timed_endpoints,43417
dssm,wire_length_um,310660
