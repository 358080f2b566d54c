name,figure,value
falakro_agg,bench_cycles,10349
falakro_agg,bench_hot_rows_per_cycle,1
falakro_agg,bench_uniform_rows_per_lane_cycle,0.5525
falakro_agg,bench_workload_from_ns,1260
falakro_agg,bench_workload_to_ns,4666.4
falakro_agg,cell_area_um2,3902.31
falakro_agg,core_area_um2,9818.17
falakro_agg,die_area_um2,10088.2
falakro_agg,excepted_endpoints,706
falakro_agg,exceptions,12
falakro_agg,hold_slack_ns,0.009896
falakro_agg,max_delays_ns,10.941
falakro_agg,period_ns,0.941
falakro_agg,power_mw,51.6162
falakro_agg,setup_slack_ns,0.015915
falakro_agg,synth_cells,20735
falakro_agg,timed_endpoints,22380
falakro_agg,wire_length_um,194443
falakro_agg-drain_flags,bench_cycles,10285
falakro_agg-drain_flags,bench_hot_rows_per_cycle,1
falakro_agg-drain_flags,bench_uniform_rows_per_lane_cycle,0.5525
falakro_agg-drain_flags,bench_workload_from_ns,1199.8
falakro_agg-drain_flags,bench_workload_to_ns,4606.2
falakro_agg-drain_flags,cell_area_um2,3908.75
falakro_agg-drain_flags,core_area_um2,9818.17
falakro_agg-drain_flags,die_area_um2,10088.2
falakro_agg-drain_flags,excepted_endpoints,862
falakro_agg-drain_flags,exceptions,12
falakro_agg-drain_flags,hold_slack_ns,0.009433
falakro_agg-drain_flags,max_delays_ns,10.941
falakro_agg-drain_flags,period_ns,0.941
falakro_agg-drain_flags,power_mw,51.8793
falakro_agg-drain_flags,setup_slack_ns,0.02289
falakro_agg-drain_flags,synth_cells,20563
falakro_agg-drain_flags,timed_endpoints,22344
falakro_agg-drain_flags,wire_length_um,194982
falakro_agg_1200,bench_cycles,10574
falakro_agg_1200,bench_hot_rows_per_cycle,1
falakro_agg_1200,bench_uniform_rows_per_lane_cycle,0.5525
falakro_agg_1200,bench_workload_from_ns,1159.5
falakro_agg_1200,bench_workload_to_ns,4175
falakro_agg_1200,cell_area_um2,3949.59
falakro_agg_1200,core_area_um2,9818.17
falakro_agg_1200,die_area_um2,10088.2
falakro_agg_1200,excepted_endpoints,706
falakro_agg_1200,exceptions,12
falakro_agg_1200,hold_slack_ns,0.011247
falakro_agg_1200,max_delays_ns,10.833
falakro_agg_1200,period_ns,0.833
falakro_agg_1200,power_mw,57.9436
falakro_agg_1200,setup_slack_ns,0.021944
falakro_agg_1200,synth_cells,20936
falakro_agg_1200,timed_endpoints,22380
falakro_agg_1200,wire_length_um,197925
falakro_agg_1200-drain_flags,bench_cycles,10574
falakro_agg_1200-drain_flags,bench_hot_rows_per_cycle,1
falakro_agg_1200-drain_flags,bench_uniform_rows_per_lane_cycle,0.5525
falakro_agg_1200-drain_flags,bench_workload_from_ns,1159.5
falakro_agg_1200-drain_flags,bench_workload_to_ns,4175
falakro_agg_1200-drain_flags,cell_area_um2,3923.39
falakro_agg_1200-drain_flags,core_area_um2,9818.17
falakro_agg_1200-drain_flags,die_area_um2,10088.2
falakro_agg_1200-drain_flags,excepted_endpoints,862
falakro_agg_1200-drain_flags,exceptions,12
falakro_agg_1200-drain_flags,hold_slack_ns,0.009931
falakro_agg_1200-drain_flags,max_delays_ns,10.833
falakro_agg_1200-drain_flags,period_ns,0.833
falakro_agg_1200-drain_flags,power_mw,57.8326
falakro_agg_1200-drain_flags,setup_slack_ns,0.016747
falakro_agg_1200-drain_flags,synth_cells,20909
falakro_agg_1200-drain_flags,timed_endpoints,22344
falakro_agg_1200-drain_flags,wire_length_um,198695
falakro_agg_2k,bench_cycles,11114
falakro_agg_2k,bench_hot_rows_per_cycle,1
falakro_agg_2k,bench_uniform_rows_per_lane_cycle,0.6988
falakro_agg_2k,bench_workload_from_ns,1177.2
falakro_agg_2k,bench_workload_to_ns,3870.3
falakro_agg_2k,cell_area_um2,5666.76
falakro_agg_2k,core_area_um2,16447.4
falakro_agg_2k,die_area_um2,16796.2
falakro_agg_2k,excepted_endpoints,718
falakro_agg_2k,exceptions,12
falakro_agg_2k,hold_slack_ns,0.0112
falakro_agg_2k,max_delays_ns,10.941
falakro_agg_2k,period_ns,0.941
falakro_agg_2k,power_mw,78.3037
falakro_agg_2k,setup_slack_ns,0.023363
falakro_agg_2k,synth_cells,30139
falakro_agg_2k,timed_endpoints,31614
falakro_agg_2k,wire_length_um,355033
falakro_agg_2k_1200,bench_cycles,11342
falakro_agg_2k_1200,bench_hot_rows_per_cycle,1
falakro_agg_2k_1200,bench_uniform_rows_per_lane_cycle,0.6988
falakro_agg_2k_1200,bench_workload_from_ns,1086.2
falakro_agg_2k_1200,bench_workload_to_ns,3470.3
falakro_agg_2k_1200,cell_area_um2,5764.76
falakro_agg_2k_1200,core_area_um2,16447.4
falakro_agg_2k_1200,die_area_um2,16796.2
falakro_agg_2k_1200,excepted_endpoints,718
falakro_agg_2k_1200,exceptions,12
falakro_agg_2k_1200,hold_slack_ns,0.010417
falakro_agg_2k_1200,max_delays_ns,10.833
falakro_agg_2k_1200,period_ns,0.833
falakro_agg_2k_1200,power_mw,88.026
falakro_agg_2k_1200,setup_slack_ns,0.012193
falakro_agg_2k_1200,synth_cells,30804
falakro_agg_2k_1200,timed_endpoints,31614
falakro_agg_2k_1200,wire_length_um,358283
