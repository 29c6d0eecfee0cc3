name,figure,value
dssm,bench_antenna_symbol_cycles,2431
dssm,bench_cycles,83992
dssm,bench_latency_cycles,6192
dssm,cell_area_um2,7991.6
dssm,core_area_um2,48860.4
dssm,die_area_um2,50796.8
dssm,excepted_endpoints,376
dssm,exceptions,10
dssm,hold_slack_ns,0.005222
dssm,max_delays_ns,0.8888
dssm,period_ns,0.8888
dssm,power_mw,53.2307
dssm,setup_slack_ns,0.033899
dssm,synth_cells,40380
dssm,timed_endpoints,48377
dssm,wire_length_um,316745
