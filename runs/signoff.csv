name,figure,value
rdb,bench_cycles,9773
rdb,bench_hits_per_kcycle,2000
rdb,bench_misses_per_kcycle,1000
rdb,bench_spill_beats_per_kcycle,289.8
rdb,bench_wave_latency_cycles,8
rdb,bench_waves_per_kcycle,63.2
rdb,bench_window_end_ns,11498.8
rdb,bench_window_start_ns,798.8
rdb,cell_area_um2,14564.5
rdb,core_area_um2,42084
rdb,die_area_um2,42987.8
rdb,excepted_endpoints,22150
rdb,exceptions,18
rdb,hold_slack_ns,0.005031
rdb,max_delays_ns,18.749
rdb,period_ns,1.25
rdb,power_mw,76.5878
rdb,setup_slack_ns,0.01982
rdb,synth_cells,86423
rdb,timed_endpoints,64968
rdb,wire_length_um,824413
