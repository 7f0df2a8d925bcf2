name,figure,value
lahore_sce,bench_columns,2
lahore_sce,bench_tile_cycles,67505
lahore_sce,bench_tile_neighbors,4214
lahore_sce,bench_tile_voxels,448
lahore_sce,cell_area_um2,6612.85
lahore_sce,core_area_um2,29203.7
lahore_sce,die_area_um2,30711.6
lahore_sce,excepted_endpoints,16
lahore_sce,exceptions,8
lahore_sce,hold_slack_ns,0.008721
lahore_sce,max_delays_ns,2.8125
lahore_sce,period_ns,0.9375
lahore_sce,power_mw,84.9512
lahore_sce,setup_slack_ns,0.018145
lahore_sce,synth_cells,44000
lahore_sce,tile_rate,1.0012
lahore_sce,timed_endpoints,31360
lahore_sce,wire_length_um,410285
lahore_sce_1200,bench_columns,2
lahore_sce_1200,bench_tile_cycles,67505
lahore_sce_1200,bench_tile_neighbors,4214
lahore_sce_1200,bench_tile_voxels,448
lahore_sce_1200,cell_area_um2,6628.49
lahore_sce_1200,core_area_um2,29203.7
lahore_sce_1200,die_area_um2,30711.6
lahore_sce_1200,excepted_endpoints,16
lahore_sce_1200,exceptions,8
lahore_sce_1200,hold_slack_ns,0.002228
lahore_sce_1200,max_delays_ns,2.4999
lahore_sce_1200,period_ns,0.8333
lahore_sce_1200,power_mw,95.7258
lahore_sce_1200,setup_slack_ns,0.016565
lahore_sce_1200,synth_cells,44000
lahore_sce_1200,tile_rate,1.0012
lahore_sce_1200,tile_time_us,56.2519
lahore_sce_1200,timed_endpoints,31360
lahore_sce_1200,wire_length_um,409957
lahore_sce_1200_vt,bench_columns,2
lahore_sce_1200_vt,bench_tile_cycles,67505
lahore_sce_1200_vt,bench_tile_neighbors,4214
lahore_sce_1200_vt,bench_tile_voxels,448
lahore_sce_1200_vt,cell_area_um2,6628.49
lahore_sce_1200_vt,core_area_um2,29203.7
lahore_sce_1200_vt,die_area_um2,30711.6
lahore_sce_1200_vt,excepted_endpoints,16
lahore_sce_1200_vt,exceptions,8
lahore_sce_1200_vt,hold_slack_ns,0.002228
lahore_sce_1200_vt,max_delays_ns,2.4999
lahore_sce_1200_vt,period_ns,0.8333
lahore_sce_1200_vt,power_mw,95.4632
lahore_sce_1200_vt,setup_slack_ns,0.01444
lahore_sce_1200_vt,synth_cells,44000
lahore_sce_1200_vt,tile_rate,1.0012
lahore_sce_1200_vt,tile_time_us,56.2519
lahore_sce_1200_vt,timed_endpoints,31360
lahore_sce_1200_vt,wire_length_um,409957
lahore_sce_13,bench_columns,2
lahore_sce_13,bench_tile_cycles,67505
lahore_sce_13,bench_tile_neighbors,4214
lahore_sce_13,bench_tile_voxels,448
lahore_sce_13,cell_area_um2,6708.39
lahore_sce_13,core_area_um2,29203.7
lahore_sce_13,die_area_um2,30711.6
lahore_sce_13,excepted_endpoints,16
lahore_sce_13,exceptions,8
lahore_sce_13,hold_slack_ns,0.005468
lahore_sce_13,max_delays_ns,2.8125
lahore_sce_13,period_ns,0.9375
lahore_sce_13,power_mw,85.1745
lahore_sce_13,setup_slack_ns,0.014877
lahore_sce_13,synth_cells,43963
lahore_sce_13,tile_rate,1.0012
lahore_sce_13,timed_endpoints,31531
lahore_sce_13,wire_length_um,413152
lahore_sce_13_vt,bench_columns,2
lahore_sce_13_vt,bench_tile_cycles,67505
lahore_sce_13_vt,bench_tile_neighbors,4214
lahore_sce_13_vt,bench_tile_voxels,448
lahore_sce_13_vt,cell_area_um2,6708.39
lahore_sce_13_vt,core_area_um2,29203.7
lahore_sce_13_vt,die_area_um2,30711.6
lahore_sce_13_vt,excepted_endpoints,16
lahore_sce_13_vt,exceptions,8
lahore_sce_13_vt,hold_slack_ns,0.010328
lahore_sce_13_vt,max_delays_ns,2.8125
lahore_sce_13_vt,period_ns,0.9375
lahore_sce_13_vt,power_mw,84.9324
lahore_sce_13_vt,setup_slack_ns,0.014332
lahore_sce_13_vt,standard_cell_leakage_mw,0.0345581
lahore_sce_13_vt,synth_cells,43963
lahore_sce_13_vt,tile_rate,1.0012
lahore_sce_13_vt,timed_endpoints,31531
lahore_sce_13_vt,wire_length_um,413152
lahore_sce_c4,bench_columns,4
lahore_sce_c4,bench_tile_cycles,33797
lahore_sce_c4,bench_tile_neighbors,4214
lahore_sce_c4,bench_tile_voxels,448
lahore_sce_c4,cell_area_um2,8569.58
lahore_sce_c4,core_area_um2,32535.1
lahore_sce_c4,die_area_um2,34125.6
lahore_sce_c4,excepted_endpoints,16
lahore_sce_c4,exceptions,8
lahore_sce_c4,hold_slack_ns,0.010715
lahore_sce_c4,max_delays_ns,2.8125
lahore_sce_c4,period_ns,0.9375
lahore_sce_c4,power_mw,90.5238
lahore_sce_c4,setup_slack_ns,0.008969
lahore_sce_c4,synth_cells,58401
lahore_sce_c4,tile_rate,1.00252
lahore_sce_c4,timed_endpoints,36108
lahore_sce_c4,wire_length_um,470017
lahore_sce_c4_vt,bench_columns,4
lahore_sce_c4_vt,bench_tile_cycles,33797
lahore_sce_c4_vt,bench_tile_neighbors,4214
lahore_sce_c4_vt,bench_tile_voxels,448
lahore_sce_c4_vt,cell_area_um2,8569.58
lahore_sce_c4_vt,core_area_um2,32535.1
lahore_sce_c4_vt,die_area_um2,34125.6
lahore_sce_c4_vt,excepted_endpoints,16
lahore_sce_c4_vt,exceptions,8
lahore_sce_c4_vt,hold_slack_ns,0.010958
lahore_sce_c4_vt,max_delays_ns,2.8125
lahore_sce_c4_vt,period_ns,0.9375
lahore_sce_c4_vt,power_mw,90.0373
lahore_sce_c4_vt,setup_slack_ns,0.008969
lahore_sce_c4_vt,synth_cells,58401
lahore_sce_c4_vt,tile_rate,1.00252
lahore_sce_c4_vt,timed_endpoints,36108
lahore_sce_c4_vt,wire_length_um,470017
lahore_sce_metal,bench_columns,2
lahore_sce_metal,bench_tile_cycles,67505
lahore_sce_metal,bench_tile_neighbors,4214
lahore_sce_metal,bench_tile_voxels,448
lahore_sce_metal,cell_area_um2,6662.78
lahore_sce_metal,core_area_um2,29203.7
lahore_sce_metal,die_area_um2,30711.6
lahore_sce_metal,excepted_endpoints,12
lahore_sce_metal,exceptions,7
lahore_sce_metal,hold_slack_ns,0.006513
lahore_sce_metal,max_delays_ns,2.8125
lahore_sce_metal,period_ns,0.9375
lahore_sce_metal,power_mw,84.884
lahore_sce_metal,setup_slack_ns,0.011714
lahore_sce_metal,synth_cells,42927
lahore_sce_metal,tile_rate,1.0012
lahore_sce_metal,timed_endpoints,31487
lahore_sce_metal,wire_length_um,387136
lahore_sce_vt,bench_columns,2
lahore_sce_vt,bench_tile_cycles,67505
lahore_sce_vt,bench_tile_neighbors,4214
lahore_sce_vt,bench_tile_voxels,448
lahore_sce_vt,cell_area_um2,6612.85
lahore_sce_vt,core_area_um2,29203.7
lahore_sce_vt,die_area_um2,30711.6
lahore_sce_vt,excepted_endpoints,16
lahore_sce_vt,exceptions,8
lahore_sce_vt,hold_slack_ns,0.010065
lahore_sce_vt,max_delays_ns,2.8125
lahore_sce_vt,period_ns,0.9375
lahore_sce_vt,power_mw,84.7007
lahore_sce_vt,setup_slack_ns,0.014063
lahore_sce_vt,standard_cell_leakage_mw,0.0352271
lahore_sce_vt,synth_cells,44000
lahore_sce_vt,tile_rate,1.0012
lahore_sce_vt,timed_endpoints,31360
lahore_sce_vt,wire_length_um,410285
