name,figure,value
lahore_sce,bench_columns,4
lahore_sce,bench_tile_cycles,33795
lahore_sce,bench_tile_neighbors,4214
lahore_sce,bench_tile_voxels,448
lahore_sce,cell_area_um2,8291.46
lahore_sce,core_area_um2,32296.3
lahore_sce,die_area_um2,33881
lahore_sce,excepted_endpoints,12
lahore_sce,exceptions,7
lahore_sce,hold_slack_ns,0.004257
lahore_sce,max_delays_ns,2.8125
lahore_sce,period_ns,0.9375
lahore_sce,power_mw,89.293
lahore_sce,setup_slack_ns,-0.033352
lahore_sce,synth_cells,56679
lahore_sce,tile_rate,1.00246
lahore_sce,timed_endpoints,34302
lahore_sce,wire_length_um,478938
