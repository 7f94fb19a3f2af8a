name,figure,value
rdb,bench_cycles,12980
rdb,bench_hits_per_kcycle,2000
rdb,bench_misses_per_kcycle,1000
rdb,bench_wave_latency_cycles,8
rdb,bench_waves_per_kcycle,63.88
rdb,bench_window_end_ns,15338.8
rdb,bench_window_start_ns,798.8
rdb,cell_area_um2,16137.1
rdb,core_area_um2,46245.4
rdb,die_area_um2,47192.5
rdb,excepted_endpoints,23520
rdb,exceptions,18
rdb,hold_slack_ns,-0.009365
rdb,max_delays_ns,18.749
rdb,period_ns,1.25
rdb,power_mw,78.674
rdb,setup_slack_ns,-0.038954
rdb,synth_cells,100955
rdb,timed_endpoints,68234
rdb,wire_length_um,963968
