name,figure,value
siu_lane,bench_cycles,1097
siu_lane,bench_quad_latency_cycles,26
siu_lane,bench_samples_per_kcycle,4000
siu_lane,bench_sparse_samples_per_kcycle,1000
siu_lane,cell_area_um2,4802.45
siu_lane,core_area_um2,11818.7
siu_lane,die_area_um2,12311.9
siu_lane,excepted_endpoints,0
siu_lane,exceptions,2
siu_lane,hold_slack_ns,0.00517
siu_lane,period_ns,0.941
siu_lane,power_mw,43.684
siu_lane,setup_slack_ns,0.016472
siu_lane,synth_cells,31834
siu_lane,timed_endpoints,15954
siu_lane,wire_length_um,173982
siu_lane_eco,bench_cycles,1097
siu_lane_eco,bench_pixel_samples_per_kcycle,3000
siu_lane_eco,bench_quad_latency_cycles,26
siu_lane_eco,bench_samples_per_kcycle,4000
siu_lane_eco,bench_sparse_samples_per_kcycle,1000
siu_lane_eco,cell_area_um2,4838.77
siu_lane_eco,core_area_um2,11818.7
siu_lane_eco,die_area_um2,12311.9
siu_lane_eco,eco_cells,348
siu_lane_eco,excepted_endpoints,0
siu_lane_eco,exceptions,2
siu_lane_eco,hold_slack_ns,0.005204
siu_lane_eco,period_ns,0.941
siu_lane_eco,power_mw,43.797
siu_lane_eco,setup_slack_ns,0.004379
siu_lane_eco,synth_cells,31971
siu_lane_eco,timed_endpoints,15982
siu_lane_eco,wire_length_um,176616
siu_top,bench_cycles,1097
siu_top,bench_quad_latency_cycles,26
siu_top,bench_samples_per_kcycle,4000
siu_top,bench_sparse_samples_per_kcycle,1000
siu_top,cell_area_um2,5192.05
siu_top,core_area_um2,71033.8
siu_top,die_area_um2,72260.8
siu_top,excepted_endpoints,1076
siu_top,exceptions,16
siu_top,hold_slack_ns,0.000943
siu_top,max_delays_ns,0.941
siu_top,period_ns,0.941
siu_top,power_mw,231.766
siu_top,setup_slack_ns,0.011759
siu_top,synth_cells,24677
siu_top,timed_endpoints,32303
siu_top,wire_length_um,393538
siu_top_eco,bench_cycles,1097
siu_top_eco,bench_pixel_samples_per_kcycle,3000
siu_top_eco,bench_quad_latency_cycles,26
siu_top_eco,bench_samples_per_kcycle,4000
siu_top_eco,bench_sparse_samples_per_kcycle,1000
siu_top_eco,cell_area_um2,5201.31
siu_top_eco,core_area_um2,71033.8
siu_top_eco,die_area_um2,72260.8
siu_top_eco,eco_cells,319
siu_top_eco,excepted_endpoints,1076
siu_top_eco,exceptions,16
siu_top_eco,hold_slack_ns,0.002868
siu_top_eco,max_delays_ns,0.941
siu_top_eco,period_ns,0.941
siu_top_eco,power_mw,232.329
siu_top_eco,setup_slack_ns,0.000453
siu_top_eco,synth_cells,24640
siu_top_eco,timed_endpoints,32311
siu_top_eco,wire_length_um,404015
