name,figure,value
ikaite_eq,bench_lanes,4
ikaite_eq,bench_switch_cycles,8
ikaite_eq,bench_symbol_cycles,4
ikaite_eq,bench_update_loop_cycles,17
ikaite_eq,cell_area_um2,1.02293e+06
ikaite_eq,core_area_um2,2.36013e+06
ikaite_eq,die_area_um2,2.45895e+06
ikaite_eq,die_aspect,1.4887
ikaite_eq,excepted_endpoints,46
ikaite_eq,exceptions,8
ikaite_eq,hold_slack_ns,0.046328
ikaite_eq,max_delays_ns,12
ikaite_eq,period_ns,7.299
ikaite_eq,power_mw,90.4763
ikaite_eq,setup_slack_ns,0.028035
ikaite_eq,symbol_cycles_excess,0
ikaite_eq,synth_cells,115185
ikaite_eq,timed_endpoints,35262
ikaite_eq,wire_length_um,3.88686e+06
ikaite_eq_switches,bench_lanes,4
ikaite_eq_switches,bench_switch_cycles,8
ikaite_eq_switches,bench_symbol_cycles,4
ikaite_eq_switches,bench_update_loop_cycles,17
ikaite_eq_switches,cell_area_um2,1.03326e+06
ikaite_eq_switches,core_area_um2,2.36013e+06
ikaite_eq_switches,die_area_um2,2.45895e+06
ikaite_eq_switches,die_aspect,1.4887
ikaite_eq_switches,excepted_endpoints,46
ikaite_eq_switches,exceptions,8
ikaite_eq_switches,hold_slack_ns,0.043986
ikaite_eq_switches,max_delays_ns,12
ikaite_eq_switches,period_ns,7.299
ikaite_eq_switches,power_mw,91.4395
ikaite_eq_switches,setup_slack_ns,0.044596
ikaite_eq_switches,symbol_cycles_excess,0
ikaite_eq_switches,synth_cells,115425
ikaite_eq_switches,timed_endpoints,35262
ikaite_eq_switches,wire_length_um,4.12157e+06
