name,figure,value
burrow_rhe,bench_band_fill_cycles,401
burrow_rhe,bench_cycles,5533
burrow_rhe,bench_latency_max,300
burrow_rhe,bench_latency_min,50
burrow_rhe,bench_points_per_kcycle,1001
burrow_rhe,cell_area_um2,7370.8
burrow_rhe,core_area_um2,17522.1
burrow_rhe,die_area_um2,18978.7
burrow_rhe,excepted_endpoints,4
burrow_rhe,exceptions,4
burrow_rhe,hold_slack_ns,0.010396
burrow_rhe,max_delays_ns,0.941
burrow_rhe,period_ns,0.941
burrow_rhe,power_mw,47.0593
burrow_rhe,setup_slack_ns,0.079744
burrow_rhe,synth_cells,36843
burrow_rhe,timed_endpoints,43456
burrow_rhe,wire_length_um,238393
