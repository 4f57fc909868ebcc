name,figure,value
ikaite_eq,bench_lanes,4
ikaite_eq,bench_switch_cycles,8
ikaite_eq,bench_symbol_cycles,4
ikaite_eq,bench_update_loop_cycles,17
ikaite_eq,cell_area_um2,1.02178e+06
ikaite_eq,core_area_um2,2.36013e+06
ikaite_eq,die_area_um2,2.45895e+06
ikaite_eq,die_aspect,1.4887
ikaite_eq,excepted_endpoints,46
ikaite_eq,exceptions,8
ikaite_eq,hold_slack_ns,0.045103
ikaite_eq,max_delays_ns,12
ikaite_eq,period_ns,7.299
ikaite_eq,power_mw,90.8136
ikaite_eq,setup_slack_ns,0.060834
ikaite_eq,symbol_cycles_excess,0
ikaite_eq,synth_cells,114695
ikaite_eq,timed_endpoints,35070
ikaite_eq,wire_length_um,3.94762e+06
