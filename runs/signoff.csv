name,figure,value
dpc_lane,bench_latency_cycles,8
dpc_lane,bench_load_end_ns,3768
dpc_lane,bench_load_start_ns,3515.6
dpc_lane,bench_mute_end_ns,3858.7
dpc_lane,bench_mute_start_ns,3803.6
dpc_lane,bench_samples_per_cycle,8
dpc_lane,cell_area_um2,2577.38
dpc_lane,core_area_um2,4358.6
dpc_lane,die_area_um2,4665.72
dpc_lane,excepted_endpoints,0
dpc_lane,exceptions,2
dpc_lane,hold_slack_ns,0.004652
dpc_lane,period_ns,0.888889
dpc_lane,power_mw,0.964793
dpc_lane,setup_slack_ns,0.026142
dpc_lane,synth_cells,12404
dpc_lane,timed_endpoints,12232
dpc_lane,wire_length_um,74644.3
vidalia_dpc,bench_latency_cycles,8
vidalia_dpc,bench_load_end_ns,3768
vidalia_dpc,bench_load_start_ns,3515.6
vidalia_dpc,bench_mute_end_ns,3858.7
vidalia_dpc,bench_mute_start_ns,3803.6
vidalia_dpc,bench_samples_per_cycle,8
vidalia_dpc,cell_area_um2,1358.13
vidalia_dpc,core_area_um2,106267
vidalia_dpc,die_area_um2,109182
vidalia_dpc,excepted_endpoints,24
vidalia_dpc,exceptions,12
vidalia_dpc,hold_slack_ns,0.004097
vidalia_dpc,max_delays_ns,2.66667
vidalia_dpc,period_ns,0.888889
vidalia_dpc,power_mw,41.9108
vidalia_dpc,setup_slack_ns,0
vidalia_dpc,synth_cells,5203
vidalia_dpc,timed_endpoints,11418
vidalia_dpc,wire_length_um,439054
vidalia_dpc_eco1,bench_latency_cycles,8
vidalia_dpc_eco1,bench_load_end_ns,3768
vidalia_dpc_eco1,bench_load_start_ns,3515.6
vidalia_dpc_eco1,bench_mute_end_ns,3858.7
vidalia_dpc_eco1,bench_mute_start_ns,3803.6
vidalia_dpc_eco1,bench_samples_per_cycle,8
vidalia_dpc_eco1,cell_area_um2,1368.71
vidalia_dpc_eco1,core_area_um2,106267
vidalia_dpc_eco1,die_area_um2,109182
vidalia_dpc_eco1,excepted_endpoints,24
vidalia_dpc_eco1,exceptions,12
vidalia_dpc_eco1,hold_slack_ns,0.005347
vidalia_dpc_eco1,max_delays_ns,2.66667
vidalia_dpc_eco1,period_ns,0.888889
vidalia_dpc_eco1,power_mw,65.3484
vidalia_dpc_eco1,setup_slack_ns,0
vidalia_dpc_eco1,synth_cells,5195
vidalia_dpc_eco1,timed_endpoints,11402
vidalia_dpc_eco1,wire_length_um,443483
