name,figure,value
burrow_rhe,bench_band_fill_cycles,401
burrow_rhe,bench_cycles,5533
burrow_rhe,bench_latency_max,297
burrow_rhe,bench_latency_min,41
burrow_rhe,bench_points_per_kcycle,1001
burrow_rhe,cell_area_um2,7006.03
burrow_rhe,core_area_um2,16772.8
burrow_rhe,die_area_um2,18101.4
burrow_rhe,excepted_endpoints,4
burrow_rhe,exceptions,4
burrow_rhe,hold_slack_ns,0.009509
burrow_rhe,max_delays_ns,0.941
burrow_rhe,period_ns,0.941
burrow_rhe,power_mw,47.2545
burrow_rhe,setup_slack_ns,0.09843
burrow_rhe,synth_cells,34146
burrow_rhe,timed_endpoints,41984
burrow_rhe,wire_length_um,225737
