name,figure,value
tfb_lane,bench_cycles,20625
tfb_lane,bench_kick_pairs_per_cycle,4
tfb_lane,bench_latency_cycles,12
tfb_lane,cell_area_um2,287796
tfb_lane,core_area_um2,1.17302e+06
tfb_lane,die_area_um2,1.17302e+06
tfb_lane,excepted_endpoints,0
tfb_lane,exceptions,4
tfb_lane,hold_slack_ns,0.116315
tfb_lane,period_ns,7.864
tfb_lane,power_mw,47.8629
tfb_lane,setup_slack_ns,0.500505
tfb_lane,synth_cells,18137
tfb_lane,timed_endpoints,8142
tfb_lane,wire_length_um,1.00081e+06
tfb_lane_spares,bench_cycles,20607
tfb_lane_spares,bench_kick_pairs_per_cycle,4
tfb_lane_spares,bench_latency_cycles,12
tfb_lane_spares,cell_area_um2,287267
tfb_lane_spares,core_area_um2,1.17302e+06
tfb_lane_spares,die_area_um2,1.17302e+06
tfb_lane_spares,excepted_endpoints,0
tfb_lane_spares,exceptions,4
tfb_lane_spares,hold_slack_ns,0.081746
tfb_lane_spares,period_ns,7.864
tfb_lane_spares,power_mw,47.8196
tfb_lane_spares,setup_slack_ns,0.49814
tfb_lane_spares,synth_cells,18137
tfb_lane_spares,timed_endpoints,8142
tfb_lane_spares,wire_length_um,1.00036e+06
tfb_top,bench_cycles,20625
tfb_top,bench_kick_pairs_per_cycle,4
tfb_top,bench_latency_cycles,12
tfb_top,cell_area_um2,1.00693e+06
tfb_top,core_area_um2,2.02723e+06
tfb_top,die_area_um2,6.95049e+06
tfb_top,excepted_endpoints,160
tfb_top,exceptions,8
tfb_top,hold_slack_ns,0.086367
tfb_top,max_delays_ns,7.8
tfb_top,period_ns,7.864
tfb_top,power_mw,296.974
tfb_top,setup_slack_ns,0.307426
tfb_top,synth_cells,49200
tfb_top,throughput_msps,508.647
tfb_top,timed_endpoints,37271
tfb_top,wire_length_um,3.75396e+06
tfb_top_eco,bench_cycles,20625
tfb_top_eco,bench_kick_pairs_per_cycle,4
tfb_top_eco,bench_latency_cycles,12
tfb_top_eco,cell_area_um2,948548
tfb_top_eco,core_area_um2,2.02723e+06
tfb_top_eco,die_area_um2,6.95049e+06
tfb_top_eco,excepted_endpoints,160
tfb_top_eco,exceptions,8
tfb_top_eco,hold_slack_ns,0.091461
tfb_top_eco,max_delays_ns,7.8
tfb_top_eco,period_ns,7.864
tfb_top_eco,power_mw,294.814
tfb_top_eco,setup_slack_ns,0.282984
tfb_top_eco,synth_cells,46989
tfb_top_eco,throughput_msps,508.647
tfb_top_eco,timed_endpoints,36803
tfb_top_eco,wire_length_um,3.63704e+06
tfb_top_spares,bench_cycles,20625
tfb_top_spares,bench_kick_pairs_per_cycle,4
tfb_top_spares,bench_latency_cycles,12
tfb_top_spares,cell_area_um2,971199
tfb_top_spares,core_area_um2,2.02723e+06
tfb_top_spares,die_area_um2,6.95049e+06
tfb_top_spares,excepted_endpoints,160
tfb_top_spares,exceptions,8
tfb_top_spares,hold_slack_ns,0.09155
tfb_top_spares,max_delays_ns,7.8
tfb_top_spares,period_ns,7.864
tfb_top_spares,power_mw,294.864
tfb_top_spares,setup_slack_ns,0.2829
tfb_top_spares,synth_cells,46989
tfb_top_spares,throughput_msps,508.647
tfb_top_spares,timed_endpoints,36803
tfb_top_spares,wire_length_um,3.65977e+06
