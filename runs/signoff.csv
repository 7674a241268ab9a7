name,figure,value
rxe_cluster,bench_full_load_end_ns,16119
rxe_cluster,bench_full_load_start_ns,15017.9
rxe_cluster,bench_idle_end_ns,43986.2
rxe_cluster,bench_idle_start_ns,17346.3
rxe_cluster,bench_inorder64_bytes_per_cycle,8
rxe_cluster,bench_inorder_bytes_per_cycle,8
rxe_cluster,bench_partial_bytes_per_cycle,2.01
rxe_cluster,bench_partial_end_ns,30691.1
rxe_cluster,bench_partial_start_ns,16130.3
rxe_cluster,cell_area_um2,14227.7
rxe_cluster,core_area_um2,123784
rxe_cluster,die_area_um2,125324
rxe_cluster,excepted_endpoints,364
rxe_cluster,exceptions,18
rxe_cluster,hold_slack_ns,0.010517
rxe_cluster,max_delays_ns,0.888889
rxe_cluster,period_ns,0.888889
rxe_cluster,power_mw,180.962
rxe_cluster,setup_slack_ns,0.030197
rxe_cluster,synth_cells,62761
rxe_cluster,timed_endpoints,83470
rxe_cluster,wire_length_um,821126
rxe_scan,bench_full_load_end_ns,16119
rxe_scan,bench_full_load_start_ns,15017.9
rxe_scan,bench_idle_end_ns,43986.2
rxe_scan,bench_idle_start_ns,17346.3
rxe_scan,bench_inorder64_bytes_per_cycle,8
rxe_scan,bench_inorder_bytes_per_cycle,8
rxe_scan,bench_partial_bytes_per_cycle,2.01
rxe_scan,bench_partial_end_ns,30691.1
rxe_scan,bench_partial_start_ns,16130.3
rxe_scan,cell_area_um2,5960.95
rxe_scan,core_area_um2,20693.8
rxe_scan,die_area_um2,21319.9
rxe_scan,excepted_endpoints,0
rxe_scan,exceptions,2
rxe_scan,hold_slack_ns,0.005929
rxe_scan,period_ns,0.888889
rxe_scan,power_mw,36.899
rxe_scan,setup_slack_ns,0.088163
rxe_scan,synth_cells,30222
rxe_scan,timed_endpoints,39600
rxe_scan,wire_length_um,253228
