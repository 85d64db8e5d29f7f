name,figure,value
wqm,bench_atomic_port_ops_per_kcycle,1000
wqm,bench_atomic_raw_port_ops_per_kcycle,971.9
wqm,bench_conflict_cycles,229
wqm,bench_cycles,14679
wqm,bench_ops_per_kcycle,1134.8
wqm,bench_port_ops_per_kcycle,1000
wqm,bench_raw_ops_per_kcycle,1087.4
wqm,bench_raw_port_ops_per_kcycle,950.4
wqm,bench_window_cycles,5480
wqm,cell_area_um2,12618.7
wqm,core_area_um2,54671.8
wqm,die_area_um2,56710.7
wqm,excepted_endpoints,340
wqm,exceptions,18
wqm,hold_slack_ns,0.007752
wqm,max_delays_ns,1.25
wqm,period_ns,1.25
wqm,power_mw,84.1288
wqm,setup_slack_ns,0.044992
wqm,synth_cells,77844
wqm,timed_endpoints,42000
wqm,wire_length_um,1.03557e+06
wqm_eco,bench_atomic_port_ops_per_kcycle,1000
wqm_eco,bench_atomic_raw_port_ops_per_kcycle,971.9
wqm_eco,bench_conflict_cycles,229
wqm_eco,bench_cycles,14679
wqm_eco,bench_ops_per_kcycle,1134.8
wqm_eco,bench_port_ops_per_kcycle,1000
wqm_eco,bench_raw_ops_per_kcycle,1087.4
wqm_eco,bench_raw_port_ops_per_kcycle,950.4
wqm_eco,bench_window_cycles,5480
wqm_eco,cell_area_um2,12626.1
wqm_eco,core_area_um2,54671.8
wqm_eco,die_area_um2,56710.7
wqm_eco,eco_cells_changed,215
wqm_eco,excepted_endpoints,340
wqm_eco,exceptions,18
wqm_eco,hold_slack_ns,0.00651
wqm_eco,max_delays_ns,1.25
wqm_eco,period_ns,1.25
wqm_eco,power_mw,84.1606
wqm_eco,setup_slack_ns,0.044988
wqm_eco,synth_cells,78399
wqm_eco,timed_endpoints,42012
wqm_eco,wire_length_um,1.03994e+06
