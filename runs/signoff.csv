name,figure,value
wesel_trk,bench_idle_end_ns,126693
wesel_trk,bench_idle_start_ns,106193
wesel_trk,bench_track_cycles,25710
wesel_trk,bench_workload_end_ns,106177
wesel_trk,bench_workload_start_ns,77.047
wesel_trk,cell_area_um2,31278.7
wesel_trk,core_area_um2,92767.2
wesel_trk,die_area_um2,94124.1
wesel_trk,excepted_endpoints,4358
wesel_trk,exceptions,10
wesel_trk,hold_slack_ns,0.001371
wesel_trk,max_delays_ns,5.8417
wesel_trk,period_ns,0.8417
wesel_trk,power_mw,105.773
wesel_trk,setup_slack_ns,0.003103
wesel_trk,synth_cells,192379
wesel_trk,timed_endpoints,172661
wesel_trk,wire_length_um,1.43847e+06
wesel_trk_eco,bench_idle_end_ns,126693
wesel_trk_eco,bench_idle_start_ns,106193
wesel_trk_eco,bench_track_cycles,25710
wesel_trk_eco,bench_workload_end_ns,106177
wesel_trk_eco,bench_workload_start_ns,77.047
wesel_trk_eco,cell_area_um2,31278.7
wesel_trk_eco,core_area_um2,92767.2
wesel_trk_eco,die_area_um2,94124.1
wesel_trk_eco,excepted_endpoints,4358
wesel_trk_eco,exceptions,10
wesel_trk_eco,hold_slack_ns,0.001371
wesel_trk_eco,max_delays_ns,5.8417
wesel_trk_eco,period_ns,0.8417
wesel_trk_eco,power_mw,105.773
wesel_trk_eco,setup_slack_ns,0.003103
wesel_trk_eco,synth_cells,192379
wesel_trk_eco,timed_endpoints,172661
wesel_trk_eco,wire_length_um,1.43847e+06
