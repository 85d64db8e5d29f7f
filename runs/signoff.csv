name,figure,value
wqm,bench_atomic_port_ops_per_kcycle,752.6
wqm,bench_atomic_raw_port_ops_per_kcycle,750
wqm,bench_conflict_cycles,223
wqm,bench_cycles,14519
wqm,bench_ops_per_kcycle,1000
wqm,bench_port_ops_per_kcycle,908.4
wqm,bench_raw_ops_per_kcycle,959.3
wqm,bench_raw_port_ops_per_kcycle,877.7
wqm,bench_window_cycles,5480
wqm,cell_area_um2,8414.73
wqm,core_area_um2,54671.8
wqm,die_area_um2,56710.7
wqm,excepted_endpoints,340
wqm,exceptions,18
wqm,hold_slack_ns,0.008701
wqm,max_delays_ns,1.25
wqm,period_ns,1.25
wqm,power_mw,82.5821
wqm,setup_slack_ns,0.053794
wqm,synth_cells,50323
wqm,timed_endpoints,38130
wqm,wire_length_um,639937
