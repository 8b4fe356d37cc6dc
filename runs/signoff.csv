name,figure,value
burrow_rhe,bench_band_fill_cycles,401
burrow_rhe,bench_cycles,5533
burrow_rhe,bench_latency_first_along_row_bound_max,37
burrow_rhe,bench_latency_first_along_row_bound_min,17
burrow_rhe,bench_latency_first_along_row_max,300
burrow_rhe,bench_latency_first_along_row_min,114
burrow_rhe,bench_latency_first_along_row_points,1014
burrow_rhe,bench_latency_first_band_max,279
burrow_rhe,bench_latency_first_band_min,279
burrow_rhe,bench_latency_first_band_points,1
burrow_rhe,bench_latency_first_max,300
burrow_rhe,bench_latency_first_min,113
burrow_rhe,bench_latency_first_pipeline_points,0
burrow_rhe,bench_latency_first_points,1280
burrow_rhe,bench_latency_first_port_max,300
burrow_rhe,bench_latency_first_port_min,113
burrow_rhe,bench_latency_first_port_points,1279
burrow_rhe,bench_latency_first_row_start_bound_max,16
burrow_rhe,bench_latency_first_row_start_bound_min,16
burrow_rhe,bench_latency_first_row_start_max,279
burrow_rhe,bench_latency_first_row_start_min,113
burrow_rhe,bench_latency_first_row_start_points,26
burrow_rhe,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe,bench_latency_first_strip_bottom_max,214
burrow_rhe,bench_latency_first_strip_bottom_min,113
burrow_rhe,bench_latency_first_strip_bottom_points,240
burrow_rhe,bench_latency_later_along_row_bound_max,37
burrow_rhe,bench_latency_later_along_row_bound_min,17
burrow_rhe,bench_latency_later_along_row_max,113
burrow_rhe,bench_latency_later_along_row_min,51
burrow_rhe,bench_latency_later_along_row_points,3042
burrow_rhe,bench_latency_later_band_points,0
burrow_rhe,bench_latency_later_max,193
burrow_rhe,bench_latency_later_min,50
burrow_rhe,bench_latency_later_pipeline_points,0
burrow_rhe,bench_latency_later_points,3840
burrow_rhe,bench_latency_later_port_max,193
burrow_rhe,bench_latency_later_port_min,50
burrow_rhe,bench_latency_later_port_points,3840
burrow_rhe,bench_latency_later_row_start_bound_max,16
burrow_rhe,bench_latency_later_row_start_bound_min,16
burrow_rhe,bench_latency_later_row_start_max,92
burrow_rhe,bench_latency_later_row_start_min,50
burrow_rhe,bench_latency_later_row_start_points,78
burrow_rhe,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe,bench_latency_later_strip_bottom_max,193
burrow_rhe,bench_latency_later_strip_bottom_min,50
burrow_rhe,bench_latency_later_strip_bottom_points,720
burrow_rhe,bench_latency_max,300
burrow_rhe,bench_latency_min,50
burrow_rhe,bench_points_per_kcycle,1001
burrow_rhe,cell_area_um2,7285.9
burrow_rhe,core_area_um2,17522.1
burrow_rhe,die_area_um2,18978.7
burrow_rhe,excepted_endpoints,4
burrow_rhe,exceptions,4
burrow_rhe,hold_slack_ns,0.008363
burrow_rhe,max_delays_ns,0.941
burrow_rhe,period_ns,0.941
burrow_rhe,power_mw,47.31
burrow_rhe,setup_slack_ns,0.089089
burrow_rhe,synth_cells,36843
burrow_rhe,timed_endpoints,43456
burrow_rhe,wire_length_um,248506
burrow_rhe_1250,bench_band_fill_cycles,401
burrow_rhe_1250,bench_cycles,5533
burrow_rhe_1250,bench_latency_first_along_row_bound_max,37
burrow_rhe_1250,bench_latency_first_along_row_bound_min,17
burrow_rhe_1250,bench_latency_first_along_row_max,300
burrow_rhe_1250,bench_latency_first_along_row_min,114
burrow_rhe_1250,bench_latency_first_along_row_points,1014
burrow_rhe_1250,bench_latency_first_band_max,279
burrow_rhe_1250,bench_latency_first_band_min,279
burrow_rhe_1250,bench_latency_first_band_points,1
burrow_rhe_1250,bench_latency_first_max,300
burrow_rhe_1250,bench_latency_first_min,113
burrow_rhe_1250,bench_latency_first_pipeline_points,0
burrow_rhe_1250,bench_latency_first_points,1280
burrow_rhe_1250,bench_latency_first_port_max,300
burrow_rhe_1250,bench_latency_first_port_min,113
burrow_rhe_1250,bench_latency_first_port_points,1279
burrow_rhe_1250,bench_latency_first_row_start_bound_max,16
burrow_rhe_1250,bench_latency_first_row_start_bound_min,16
burrow_rhe_1250,bench_latency_first_row_start_max,279
burrow_rhe_1250,bench_latency_first_row_start_min,113
burrow_rhe_1250,bench_latency_first_row_start_points,26
burrow_rhe_1250,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_1250,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_1250,bench_latency_first_strip_bottom_max,214
burrow_rhe_1250,bench_latency_first_strip_bottom_min,113
burrow_rhe_1250,bench_latency_first_strip_bottom_points,240
burrow_rhe_1250,bench_latency_later_along_row_bound_max,37
burrow_rhe_1250,bench_latency_later_along_row_bound_min,17
burrow_rhe_1250,bench_latency_later_along_row_max,113
burrow_rhe_1250,bench_latency_later_along_row_min,51
burrow_rhe_1250,bench_latency_later_along_row_points,3042
burrow_rhe_1250,bench_latency_later_band_points,0
burrow_rhe_1250,bench_latency_later_max,193
burrow_rhe_1250,bench_latency_later_min,50
burrow_rhe_1250,bench_latency_later_pipeline_points,0
burrow_rhe_1250,bench_latency_later_points,3840
burrow_rhe_1250,bench_latency_later_port_max,193
burrow_rhe_1250,bench_latency_later_port_min,50
burrow_rhe_1250,bench_latency_later_port_points,3840
burrow_rhe_1250,bench_latency_later_row_start_bound_max,16
burrow_rhe_1250,bench_latency_later_row_start_bound_min,16
burrow_rhe_1250,bench_latency_later_row_start_max,92
burrow_rhe_1250,bench_latency_later_row_start_min,50
burrow_rhe_1250,bench_latency_later_row_start_points,78
burrow_rhe_1250,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_1250,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_1250,bench_latency_later_strip_bottom_max,193
burrow_rhe_1250,bench_latency_later_strip_bottom_min,50
burrow_rhe_1250,bench_latency_later_strip_bottom_points,720
burrow_rhe_1250,bench_latency_max,300
burrow_rhe_1250,bench_latency_min,50
burrow_rhe_1250,bench_points_per_kcycle,1001
burrow_rhe_1250,cell_area_um2,7205.61
burrow_rhe_1250,core_area_um2,17522.1
burrow_rhe_1250,die_area_um2,18978.7
burrow_rhe_1250,excepted_endpoints,4
burrow_rhe_1250,exceptions,4
burrow_rhe_1250,hold_slack_ns,0.006383
burrow_rhe_1250,max_delays_ns,0.8
burrow_rhe_1250,period_ns,0.8
burrow_rhe_1250,power_mw,57.0987
burrow_rhe_1250,setup_slack_ns,0.028885
burrow_rhe_1250,synth_cells,37818
burrow_rhe_1250,timed_endpoints,43492
burrow_rhe_1250,wire_length_um,251691
burrow_rhe_eco,bench_band_fill_cycles,401
burrow_rhe_eco,bench_cycles,5533
burrow_rhe_eco,bench_latency_first_along_row_bound_max,37
burrow_rhe_eco,bench_latency_first_along_row_bound_min,17
burrow_rhe_eco,bench_latency_first_along_row_max,300
burrow_rhe_eco,bench_latency_first_along_row_min,114
burrow_rhe_eco,bench_latency_first_along_row_points,1014
burrow_rhe_eco,bench_latency_first_band_max,279
burrow_rhe_eco,bench_latency_first_band_min,279
burrow_rhe_eco,bench_latency_first_band_points,1
burrow_rhe_eco,bench_latency_first_max,300
burrow_rhe_eco,bench_latency_first_min,113
burrow_rhe_eco,bench_latency_first_pipeline_points,0
burrow_rhe_eco,bench_latency_first_points,1280
burrow_rhe_eco,bench_latency_first_port_max,300
burrow_rhe_eco,bench_latency_first_port_min,113
burrow_rhe_eco,bench_latency_first_port_points,1279
burrow_rhe_eco,bench_latency_first_row_start_bound_max,16
burrow_rhe_eco,bench_latency_first_row_start_bound_min,16
burrow_rhe_eco,bench_latency_first_row_start_max,279
burrow_rhe_eco,bench_latency_first_row_start_min,113
burrow_rhe_eco,bench_latency_first_row_start_points,26
burrow_rhe_eco,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_eco,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_eco,bench_latency_first_strip_bottom_max,214
burrow_rhe_eco,bench_latency_first_strip_bottom_min,113
burrow_rhe_eco,bench_latency_first_strip_bottom_points,240
burrow_rhe_eco,bench_latency_later_along_row_bound_max,37
burrow_rhe_eco,bench_latency_later_along_row_bound_min,17
burrow_rhe_eco,bench_latency_later_along_row_max,113
burrow_rhe_eco,bench_latency_later_along_row_min,51
burrow_rhe_eco,bench_latency_later_along_row_points,3042
burrow_rhe_eco,bench_latency_later_band_points,0
burrow_rhe_eco,bench_latency_later_max,193
burrow_rhe_eco,bench_latency_later_min,50
burrow_rhe_eco,bench_latency_later_pipeline_points,0
burrow_rhe_eco,bench_latency_later_points,3840
burrow_rhe_eco,bench_latency_later_port_max,193
burrow_rhe_eco,bench_latency_later_port_min,50
burrow_rhe_eco,bench_latency_later_port_points,3840
burrow_rhe_eco,bench_latency_later_row_start_bound_max,16
burrow_rhe_eco,bench_latency_later_row_start_bound_min,16
burrow_rhe_eco,bench_latency_later_row_start_max,92
burrow_rhe_eco,bench_latency_later_row_start_min,50
burrow_rhe_eco,bench_latency_later_row_start_points,78
burrow_rhe_eco,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_eco,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_eco,bench_latency_later_strip_bottom_max,193
burrow_rhe_eco,bench_latency_later_strip_bottom_min,50
burrow_rhe_eco,bench_latency_later_strip_bottom_points,720
burrow_rhe_eco,bench_latency_max,300
burrow_rhe_eco,bench_latency_min,50
burrow_rhe_eco,bench_points_per_kcycle,1001
burrow_rhe_eco,cell_area_um2,7296.77
burrow_rhe_eco,core_area_um2,17522.1
burrow_rhe_eco,die_area_um2,18978.7
burrow_rhe_eco,excepted_endpoints,4
burrow_rhe_eco,exceptions,4
burrow_rhe_eco,hold_slack_ns,0.008428
burrow_rhe_eco,max_delays_ns,0.941
burrow_rhe_eco,period_ns,0.941
burrow_rhe_eco,power_mw,47.3463
burrow_rhe_eco,setup_slack_ns,0.089227
burrow_rhe_eco,synth_cells,36361
burrow_rhe_eco,timed_endpoints,43492
burrow_rhe_eco,wire_length_um,249308
burrow_rhe_h2,bench_band_fill_cycles,353
burrow_rhe_h2,bench_cycles,5485
burrow_rhe_h2,bench_latency_first_along_row_bound_max,37
burrow_rhe_h2,bench_latency_first_along_row_bound_min,17
burrow_rhe_h2,bench_latency_first_along_row_max,252
burrow_rhe_h2,bench_latency_first_along_row_min,114
burrow_rhe_h2,bench_latency_first_along_row_points,1014
burrow_rhe_h2,bench_latency_first_band_max,231
burrow_rhe_h2,bench_latency_first_band_min,231
burrow_rhe_h2,bench_latency_first_band_points,1
burrow_rhe_h2,bench_latency_first_max,252
burrow_rhe_h2,bench_latency_first_min,113
burrow_rhe_h2,bench_latency_first_pipeline_points,0
burrow_rhe_h2,bench_latency_first_points,1280
burrow_rhe_h2,bench_latency_first_port_max,252
burrow_rhe_h2,bench_latency_first_port_min,113
burrow_rhe_h2,bench_latency_first_port_points,1279
burrow_rhe_h2,bench_latency_first_row_start_bound_max,16
burrow_rhe_h2,bench_latency_first_row_start_bound_min,16
burrow_rhe_h2,bench_latency_first_row_start_max,231
burrow_rhe_h2,bench_latency_first_row_start_min,113
burrow_rhe_h2,bench_latency_first_row_start_points,26
burrow_rhe_h2,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_h2,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_h2,bench_latency_first_strip_bottom_max,214
burrow_rhe_h2,bench_latency_first_strip_bottom_min,113
burrow_rhe_h2,bench_latency_first_strip_bottom_points,240
burrow_rhe_h2,bench_latency_later_along_row_bound_max,37
burrow_rhe_h2,bench_latency_later_along_row_bound_min,17
burrow_rhe_h2,bench_latency_later_along_row_max,113
burrow_rhe_h2,bench_latency_later_along_row_min,51
burrow_rhe_h2,bench_latency_later_along_row_points,3042
burrow_rhe_h2,bench_latency_later_band_points,0
burrow_rhe_h2,bench_latency_later_max,193
burrow_rhe_h2,bench_latency_later_min,50
burrow_rhe_h2,bench_latency_later_pipeline_points,0
burrow_rhe_h2,bench_latency_later_points,3840
burrow_rhe_h2,bench_latency_later_port_max,193
burrow_rhe_h2,bench_latency_later_port_min,50
burrow_rhe_h2,bench_latency_later_port_points,3840
burrow_rhe_h2,bench_latency_later_row_start_bound_max,16
burrow_rhe_h2,bench_latency_later_row_start_bound_min,16
burrow_rhe_h2,bench_latency_later_row_start_max,92
burrow_rhe_h2,bench_latency_later_row_start_min,50
burrow_rhe_h2,bench_latency_later_row_start_points,78
burrow_rhe_h2,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_h2,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_h2,bench_latency_later_strip_bottom_max,193
burrow_rhe_h2,bench_latency_later_strip_bottom_min,50
burrow_rhe_h2,bench_latency_later_strip_bottom_points,720
burrow_rhe_h2,bench_latency_max,252
burrow_rhe_h2,bench_latency_min,50
burrow_rhe_h2,bench_points_per_kcycle,1001
burrow_rhe_h2,cell_area_um2,6784.6
burrow_rhe_h2,core_area_um2,15866.8
burrow_rhe_h2,die_area_um2,17254.3
burrow_rhe_h2,die_aspect,2.2
burrow_rhe_h2,excepted_endpoints,4
burrow_rhe_h2,exceptions,4
burrow_rhe_h2,hold_slack_ns,0.00661
burrow_rhe_h2,max_delays_ns,0.941
burrow_rhe_h2,period_ns,0.941
burrow_rhe_h2,power_mw,33.8574
burrow_rhe_h2,setup_slack_ns,0.035902
burrow_rhe_h2,synth_cells,35062
burrow_rhe_h2,timed_endpoints,42476
burrow_rhe_h2,wire_length_um,221458
burrow_rhe_lp,bench_band_fill_cycles,401
burrow_rhe_lp,bench_cycles,5533
burrow_rhe_lp,bench_latency_first_along_row_bound_max,37
burrow_rhe_lp,bench_latency_first_along_row_bound_min,17
burrow_rhe_lp,bench_latency_first_along_row_max,300
burrow_rhe_lp,bench_latency_first_along_row_min,114
burrow_rhe_lp,bench_latency_first_along_row_points,1014
burrow_rhe_lp,bench_latency_first_band_max,279
burrow_rhe_lp,bench_latency_first_band_min,279
burrow_rhe_lp,bench_latency_first_band_points,1
burrow_rhe_lp,bench_latency_first_max,300
burrow_rhe_lp,bench_latency_first_min,113
burrow_rhe_lp,bench_latency_first_pipeline_points,0
burrow_rhe_lp,bench_latency_first_points,1280
burrow_rhe_lp,bench_latency_first_port_max,300
burrow_rhe_lp,bench_latency_first_port_min,113
burrow_rhe_lp,bench_latency_first_port_points,1279
burrow_rhe_lp,bench_latency_first_row_start_bound_max,16
burrow_rhe_lp,bench_latency_first_row_start_bound_min,16
burrow_rhe_lp,bench_latency_first_row_start_max,279
burrow_rhe_lp,bench_latency_first_row_start_min,113
burrow_rhe_lp,bench_latency_first_row_start_points,26
burrow_rhe_lp,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_lp,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_lp,bench_latency_first_strip_bottom_max,214
burrow_rhe_lp,bench_latency_first_strip_bottom_min,113
burrow_rhe_lp,bench_latency_first_strip_bottom_points,240
burrow_rhe_lp,bench_latency_later_along_row_bound_max,37
burrow_rhe_lp,bench_latency_later_along_row_bound_min,17
burrow_rhe_lp,bench_latency_later_along_row_max,113
burrow_rhe_lp,bench_latency_later_along_row_min,51
burrow_rhe_lp,bench_latency_later_along_row_points,3042
burrow_rhe_lp,bench_latency_later_band_points,0
burrow_rhe_lp,bench_latency_later_max,193
burrow_rhe_lp,bench_latency_later_min,50
burrow_rhe_lp,bench_latency_later_pipeline_points,0
burrow_rhe_lp,bench_latency_later_points,3840
burrow_rhe_lp,bench_latency_later_port_max,193
burrow_rhe_lp,bench_latency_later_port_min,50
burrow_rhe_lp,bench_latency_later_port_points,3840
burrow_rhe_lp,bench_latency_later_row_start_bound_max,16
burrow_rhe_lp,bench_latency_later_row_start_bound_min,16
burrow_rhe_lp,bench_latency_later_row_start_max,92
burrow_rhe_lp,bench_latency_later_row_start_min,50
burrow_rhe_lp,bench_latency_later_row_start_points,78
burrow_rhe_lp,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_lp,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_lp,bench_latency_later_strip_bottom_max,193
burrow_rhe_lp,bench_latency_later_strip_bottom_min,50
burrow_rhe_lp,bench_latency_later_strip_bottom_points,720
burrow_rhe_lp,bench_latency_max,300
burrow_rhe_lp,bench_latency_min,50
burrow_rhe_lp,bench_points_per_kcycle,1001
burrow_rhe_lp,cell_area_um2,7062.99
burrow_rhe_lp,core_area_um2,17522.1
burrow_rhe_lp,die_area_um2,18978.7
burrow_rhe_lp,excepted_endpoints,4
burrow_rhe_lp,exceptions,4
burrow_rhe_lp,hold_slack_ns,0.005467
burrow_rhe_lp,max_delays_ns,0.941
burrow_rhe_lp,period_ns,0.941
burrow_rhe_lp,power_mw,39.7717
burrow_rhe_lp,setup_slack_ns,0.039237
burrow_rhe_lp,synth_cells,36785
burrow_rhe_lp,timed_endpoints,43812
burrow_rhe_lp,wire_length_um,243907
burrow_rhe_metal,bench_band_fill_cycles,401
burrow_rhe_metal,bench_cycles,5533
burrow_rhe_metal,bench_latency_first_along_row_bound_max,37
burrow_rhe_metal,bench_latency_first_along_row_bound_min,17
burrow_rhe_metal,bench_latency_first_along_row_max,300
burrow_rhe_metal,bench_latency_first_along_row_min,114
burrow_rhe_metal,bench_latency_first_along_row_points,1014
burrow_rhe_metal,bench_latency_first_band_max,279
burrow_rhe_metal,bench_latency_first_band_min,279
burrow_rhe_metal,bench_latency_first_band_points,1
burrow_rhe_metal,bench_latency_first_max,300
burrow_rhe_metal,bench_latency_first_min,113
burrow_rhe_metal,bench_latency_first_pipeline_points,0
burrow_rhe_metal,bench_latency_first_points,1280
burrow_rhe_metal,bench_latency_first_port_max,300
burrow_rhe_metal,bench_latency_first_port_min,113
burrow_rhe_metal,bench_latency_first_port_points,1279
burrow_rhe_metal,bench_latency_first_row_start_bound_max,16
burrow_rhe_metal,bench_latency_first_row_start_bound_min,16
burrow_rhe_metal,bench_latency_first_row_start_max,279
burrow_rhe_metal,bench_latency_first_row_start_min,113
burrow_rhe_metal,bench_latency_first_row_start_points,26
burrow_rhe_metal,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_metal,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_metal,bench_latency_first_strip_bottom_max,214
burrow_rhe_metal,bench_latency_first_strip_bottom_min,113
burrow_rhe_metal,bench_latency_first_strip_bottom_points,240
burrow_rhe_metal,bench_latency_later_along_row_bound_max,37
burrow_rhe_metal,bench_latency_later_along_row_bound_min,17
burrow_rhe_metal,bench_latency_later_along_row_max,113
burrow_rhe_metal,bench_latency_later_along_row_min,51
burrow_rhe_metal,bench_latency_later_along_row_points,3042
burrow_rhe_metal,bench_latency_later_band_points,0
burrow_rhe_metal,bench_latency_later_max,193
burrow_rhe_metal,bench_latency_later_min,50
burrow_rhe_metal,bench_latency_later_pipeline_points,0
burrow_rhe_metal,bench_latency_later_points,3840
burrow_rhe_metal,bench_latency_later_port_max,193
burrow_rhe_metal,bench_latency_later_port_min,50
burrow_rhe_metal,bench_latency_later_port_points,3840
burrow_rhe_metal,bench_latency_later_row_start_bound_max,16
burrow_rhe_metal,bench_latency_later_row_start_bound_min,16
burrow_rhe_metal,bench_latency_later_row_start_max,92
burrow_rhe_metal,bench_latency_later_row_start_min,50
burrow_rhe_metal,bench_latency_later_row_start_points,78
burrow_rhe_metal,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_metal,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_metal,bench_latency_later_strip_bottom_max,193
burrow_rhe_metal,bench_latency_later_strip_bottom_min,50
burrow_rhe_metal,bench_latency_later_strip_bottom_points,720
burrow_rhe_metal,bench_latency_max,300
burrow_rhe_metal,bench_latency_min,50
burrow_rhe_metal,bench_points_per_kcycle,1001
burrow_rhe_metal,cell_area_um2,7152.03
burrow_rhe_metal,core_area_um2,17522.1
burrow_rhe_metal,die_area_um2,18978.7
burrow_rhe_metal,excepted_endpoints,4
burrow_rhe_metal,exceptions,4
burrow_rhe_metal,hold_slack_ns,0.004459
burrow_rhe_metal,max_delays_ns,0.941
burrow_rhe_metal,period_ns,0.941
burrow_rhe_metal,power_mw,40.0545
burrow_rhe_metal,setup_slack_ns,0.042426
burrow_rhe_metal,synth_cells,36698
burrow_rhe_metal,timed_endpoints,43972
burrow_rhe_metal,wire_length_um,246557
burrow_rhe_spare,bench_band_fill_cycles,401
burrow_rhe_spare,bench_cycles,5533
burrow_rhe_spare,bench_latency_first_along_row_bound_max,37
burrow_rhe_spare,bench_latency_first_along_row_bound_min,17
burrow_rhe_spare,bench_latency_first_along_row_max,300
burrow_rhe_spare,bench_latency_first_along_row_min,114
burrow_rhe_spare,bench_latency_first_along_row_points,1014
burrow_rhe_spare,bench_latency_first_band_max,279
burrow_rhe_spare,bench_latency_first_band_min,279
burrow_rhe_spare,bench_latency_first_band_points,1
burrow_rhe_spare,bench_latency_first_max,300
burrow_rhe_spare,bench_latency_first_min,113
burrow_rhe_spare,bench_latency_first_pipeline_points,0
burrow_rhe_spare,bench_latency_first_points,1280
burrow_rhe_spare,bench_latency_first_port_max,300
burrow_rhe_spare,bench_latency_first_port_min,113
burrow_rhe_spare,bench_latency_first_port_points,1279
burrow_rhe_spare,bench_latency_first_row_start_bound_max,16
burrow_rhe_spare,bench_latency_first_row_start_bound_min,16
burrow_rhe_spare,bench_latency_first_row_start_max,279
burrow_rhe_spare,bench_latency_first_row_start_min,113
burrow_rhe_spare,bench_latency_first_row_start_points,26
burrow_rhe_spare,bench_latency_first_strip_bottom_bound_max,117
burrow_rhe_spare,bench_latency_first_strip_bottom_bound_min,16
burrow_rhe_spare,bench_latency_first_strip_bottom_max,214
burrow_rhe_spare,bench_latency_first_strip_bottom_min,113
burrow_rhe_spare,bench_latency_first_strip_bottom_points,240
burrow_rhe_spare,bench_latency_later_along_row_bound_max,37
burrow_rhe_spare,bench_latency_later_along_row_bound_min,17
burrow_rhe_spare,bench_latency_later_along_row_max,113
burrow_rhe_spare,bench_latency_later_along_row_min,51
burrow_rhe_spare,bench_latency_later_along_row_points,3042
burrow_rhe_spare,bench_latency_later_band_points,0
burrow_rhe_spare,bench_latency_later_max,193
burrow_rhe_spare,bench_latency_later_min,50
burrow_rhe_spare,bench_latency_later_pipeline_points,0
burrow_rhe_spare,bench_latency_later_points,3840
burrow_rhe_spare,bench_latency_later_port_max,193
burrow_rhe_spare,bench_latency_later_port_min,50
burrow_rhe_spare,bench_latency_later_port_points,3840
burrow_rhe_spare,bench_latency_later_row_start_bound_max,16
burrow_rhe_spare,bench_latency_later_row_start_bound_min,16
burrow_rhe_spare,bench_latency_later_row_start_max,92
burrow_rhe_spare,bench_latency_later_row_start_min,50
burrow_rhe_spare,bench_latency_later_row_start_points,78
burrow_rhe_spare,bench_latency_later_strip_bottom_bound_max,117
burrow_rhe_spare,bench_latency_later_strip_bottom_bound_min,16
burrow_rhe_spare,bench_latency_later_strip_bottom_max,193
burrow_rhe_spare,bench_latency_later_strip_bottom_min,50
burrow_rhe_spare,bench_latency_later_strip_bottom_points,720
burrow_rhe_spare,bench_latency_max,300
burrow_rhe_spare,bench_latency_min,50
burrow_rhe_spare,bench_points_per_kcycle,1001
burrow_rhe_spare,cell_area_um2,7152.03
burrow_rhe_spare,core_area_um2,17522.1
burrow_rhe_spare,die_area_um2,18978.7
burrow_rhe_spare,excepted_endpoints,4
burrow_rhe_spare,exceptions,4
burrow_rhe_spare,hold_slack_ns,0.004459
burrow_rhe_spare,max_delays_ns,0.941
burrow_rhe_spare,period_ns,0.941
burrow_rhe_spare,power_mw,40.0548
burrow_rhe_spare,setup_slack_ns,0.042426
burrow_rhe_spare,synth_cells,36785
burrow_rhe_spare,timed_endpoints,43972
burrow_rhe_spare,wire_length_um,246493
