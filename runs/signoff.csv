name,figure,value
dssm,bench_antenna_symbol_cycles,1156
dssm,bench_breach_lost_antenna_symbols,2
dssm,bench_cycles,80957
dssm,bench_dropped_antenna_symbols,0
dssm,bench_held_lost_antenna_symbols,4
dssm,bench_late_frames,9
dssm,bench_late_lost_antenna_symbols,0
dssm,bench_latency_cycles,6198
dssm,cell_area_um2,7440.77
dssm,core_area_um2,48022.8
dssm,die_area_um2,49942.7
dssm,excepted_endpoints,380
dssm,exceptions,10
dssm,hold_slack_ns,0.006946
dssm,latency_spread_cycles,0
dssm,max_delays_ns,0.8888
dssm,period_ns,0.8888
dssm,power_mw,48.656
dssm,setup_slack_ns,0.03773
dssm,synth_cells,37766
dssm,timed_endpoints,44177
dssm,wire_length_um,312563
dssm_a5,bench_antenna_symbol_cycles,2060
dssm_a5,bench_breach_lost_antenna_symbols,5
dssm_a5,bench_cycles,85028
dssm_a5,bench_dropped_antenna_symbols,0
dssm_a5,bench_egress_hold_cycles,48
dssm_a5,bench_held_lost_antenna_symbols,7
dssm_a5,bench_late_frames,13
dssm_a5,bench_late_lost_antenna_symbols,0
dssm_a5,bench_latency_cycles,7222
dssm_a5,bench_margin_lost_antenna_symbols,1
dssm_a5,bench_nr_stall_cycles,8
dssm_a5,cell_area_um2,7594.78
dssm_a5,core_area_um2,54596.3
dssm_a5,die_area_um2,56642.1
dssm_a5,excepted_endpoints,384
dssm_a5,exceptions,10
dssm_a5,hold_slack_ns,0.009805
dssm_a5,latency_spread_cycles,0
dssm_a5,max_delays_ns,0.8888
dssm_a5,period_ns,0.8888
dssm_a5,power_mw,55.6742
dssm_a5,setup_slack_ns,0.040862
dssm_a5,synth_cells,38126
dssm_a5,timed_endpoints,45029
dssm_a5,wire_length_um,290096
dssm_lp,bench_antenna_symbol_cycles,1156
dssm_lp,bench_breach_lost_antenna_symbols,4
dssm_lp,bench_cycles,80957
dssm_lp,bench_dropped_antenna_symbols,0
dssm_lp,bench_held_lost_antenna_symbols,6
dssm_lp,bench_late_frames,9
dssm_lp,bench_late_lost_antenna_symbols,0
dssm_lp,bench_latency_cycles,6198
dssm_lp,cell_area_um2,7555.44
dssm_lp,cell_power_mw,20.6897
dssm_lp,core_area_um2,48022.8
dssm_lp,die_area_um2,49942.7
dssm_lp,excepted_endpoints,380
dssm_lp,exceptions,10
dssm_lp,hold_slack_ns,0.01216
dssm_lp,latency_spread_cycles,0
dssm_lp,max_delays_ns,0.8888
dssm_lp,period_ns,0.8888
dssm_lp,power_mw,45.4772
dssm_lp,setup_slack_ns,0.053135
dssm_lp,synth_cells,37414
dssm_lp,timed_endpoints,44487
dssm_lp,wire_length_um,341261
dssm_nr_trickle,bench_antenna_symbol_cycles,1156
dssm_nr_trickle,bench_breach_lost_antenna_symbols,4
dssm_nr_trickle,bench_cycles,80957
dssm_nr_trickle,bench_dropped_antenna_symbols,0
dssm_nr_trickle,bench_held_lost_antenna_symbols,6
dssm_nr_trickle,bench_late_frames,9
dssm_nr_trickle,bench_late_lost_antenna_symbols,0
dssm_nr_trickle,bench_latency_cycles,6198
dssm_nr_trickle,cell_area_um2,7454.55
dssm_nr_trickle,core_area_um2,48022.8
dssm_nr_trickle,die_area_um2,49942.7
dssm_nr_trickle,excepted_endpoints,382
dssm_nr_trickle,exceptions,10
dssm_nr_trickle,hold_slack_ns,0.006946
dssm_nr_trickle,latency_spread_cycles,0
dssm_nr_trickle,max_delays_ns,0.8888
dssm_nr_trickle,period_ns,0.8888
dssm_nr_trickle,power_mw,48.6642
dssm_nr_trickle,setup_slack_ns,0.03773
dssm_nr_trickle,synth_cells,37717
dssm_nr_trickle,timed_endpoints,44178
dssm_nr_trickle,wire_length_um,314564
dssm_r14,bench_antenna_symbol_cycles,1156
dssm_r14,bench_breach_lost_antenna_symbols,4
dssm_r14,bench_cycles,80957
dssm_r14,bench_dropped_antenna_symbols,0
dssm_r14,bench_held_lost_antenna_symbols,6
dssm_r14,bench_late_frames,9
dssm_r14,bench_late_lost_antenna_symbols,0
dssm_r14,bench_latency_cycles,6198
dssm_r14,cell_area_um2,7421.58
dssm_r14,core_area_um2,48022.8
dssm_r14,die_area_um2,49942.7
dssm_r14,excepted_endpoints,380
dssm_r14,exceptions,10
dssm_r14,hold_slack_ns,0.007132
dssm_r14,latency_spread_cycles,0
dssm_r14,max_delays_ns,0.8888
dssm_r14,period_ns,0.8888
dssm_r14,power_mw,48.4777
dssm_r14,setup_slack_ns,0.051843
dssm_r14,synth_cells,37780
dssm_r14,timed_endpoints,44235
dssm_r14,wire_length_um,310424
