name,figure,value
wqm,bench_conflict_cycles,223
wqm,bench_cycles,11863
wqm,bench_ops_per_kcycle,1000
wqm,bench_raw_ops_per_kcycle,959.3
wqm,bench_window_cycles,5480
wqm,cell_area_um2,8379.36
wqm,core_area_um2,54671.8
wqm,die_area_um2,56710.7
wqm,excepted_endpoints,340
wqm,exceptions,18
wqm,hold_slack_ns,0.007165
wqm,max_delays_ns,1.25
wqm,period_ns,1.25
wqm,power_mw,82.2377
wqm,setup_slack_ns,0.082496
wqm,synth_cells,50889
wqm,timed_endpoints,38130
wqm,wire_length_um,624378
