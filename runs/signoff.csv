name,figure,value
zaffre_rda,bench_confirm_per_cycle,1
zaffre_rda,bench_detections_per_cycle,2
zaffre_rda,bench_hot_bucket_per_cycle,1
zaffre_rda,bench_pool_confirm_per_cycle,0.25
zaffre_rda,bench_pool_hot_per_cycle,0.5
zaffre_rda,bench_random_accepted_per_cycle,0.177
zaffre_rda,cell_area_um2,901162
zaffre_rda,core_area_um2,3.94792e+06
zaffre_rda,die_area_um2,4.03467e+06
zaffre_rda,excepted_endpoints,80
zaffre_rda,exceptions,9
zaffre_rda,hold_slack_ns,0.044283
zaffre_rda,max_delays_ns,7.83
zaffre_rda,period_ns,8.7
zaffre_rda,power_mw,77.8509
zaffre_rda,setup_slack_ns,0.906718
zaffre_rda,synth_cells,37013
zaffre_rda,timed_endpoints,35842
zaffre_rda,wire_length_um,3.34116e+06
zaffre_rda_120,bench_confirm_per_cycle,1
zaffre_rda_120,bench_detections_per_cycle,2
zaffre_rda_120,bench_hot_bucket_per_cycle,1
zaffre_rda_120,bench_pool_confirm_per_cycle,0.25
zaffre_rda_120,bench_pool_hot_per_cycle,0.5
zaffre_rda_120,bench_random_accepted_per_cycle,0.177
zaffre_rda_120,cell_area_um2,901162
zaffre_rda_120,core_area_um2,3.94792e+06
zaffre_rda_120,die_area_um2,4.03467e+06
zaffre_rda_120,excepted_endpoints,80
zaffre_rda_120,exceptions,9
zaffre_rda_120,hold_slack_ns,0.044283
zaffre_rda_120,max_delays_ns,7.49
zaffre_rda_120,period_ns,8.33
zaffre_rda_120,power_mw,81.2365
zaffre_rda_120,setup_slack_ns,0.536719
zaffre_rda_120,synth_cells,37013
zaffre_rda_120,timed_endpoints,35842
zaffre_rda_120,wire_length_um,3.34116e+06
zaffre_rda_125,bench_confirm_per_cycle,1
zaffre_rda_125,bench_detections_per_cycle,2
zaffre_rda_125,bench_hot_bucket_per_cycle,1
zaffre_rda_125,bench_pool_confirm_per_cycle,0.25
zaffre_rda_125,bench_pool_hot_per_cycle,0.5
zaffre_rda_125,bench_random_accepted_per_cycle,0.177
zaffre_rda_125,cell_area_um2,901162
zaffre_rda_125,core_area_um2,3.94792e+06
zaffre_rda_125,die_area_um2,4.03467e+06
zaffre_rda_125,excepted_endpoints,80
zaffre_rda_125,exceptions,9
zaffre_rda_125,hold_slack_ns,0.044283
zaffre_rda_125,max_delays_ns,7.2
zaffre_rda_125,period_ns,8
zaffre_rda_125,power_mw,84.5199
zaffre_rda_125,setup_slack_ns,0.206718
zaffre_rda_125,synth_cells,37013
zaffre_rda_125,timed_endpoints,35842
zaffre_rda_125,wire_length_um,3.34116e+06
zaffre_rda_b4,bench_confirm_per_cycle,1
zaffre_rda_b4,bench_detections_per_cycle,2
zaffre_rda_b4,bench_hot_bucket_per_cycle,1
zaffre_rda_b4,bench_pool_confirm_per_cycle,0.25
zaffre_rda_b4,bench_pool_hot_per_cycle,0.5
zaffre_rda_b4,bench_random_accepted_per_cycle,0.23
zaffre_rda_b4,cell_area_um2,1.08869e+06
zaffre_rda_b4,core_area_um2,4.74187e+06
zaffre_rda_b4,die_area_um2,4.83691e+06
zaffre_rda_b4,excepted_endpoints,80
zaffre_rda_b4,exceptions,9
zaffre_rda_b4,hold_slack_ns,0.062017
zaffre_rda_b4,max_delays_ns,7.83
zaffre_rda_b4,period_ns,8.7
zaffre_rda_b4,power_mw,86.8935
zaffre_rda_b4,setup_slack_ns,0.930068
zaffre_rda_b4,synth_cells,44360
zaffre_rda_b4,timed_endpoints,42508
zaffre_rda_b4,wire_length_um,4.74547e+06
zaffre_rda_b4_128,bench_confirm_per_cycle,1
zaffre_rda_b4_128,bench_detections_per_cycle,2
zaffre_rda_b4_128,bench_hot_bucket_per_cycle,1
zaffre_rda_b4_128,bench_pool_confirm_per_cycle,0.25
zaffre_rda_b4_128,bench_pool_hot_per_cycle,0.5
zaffre_rda_b4_128,bench_random_accepted_per_cycle,0.23
zaffre_rda_b4_128,cell_area_um2,1.08871e+06
zaffre_rda_b4_128,core_area_um2,4.74187e+06
zaffre_rda_b4_128,die_area_um2,4.83691e+06
zaffre_rda_b4_128,eco_changed_share,0.000320448
zaffre_rda_b4_128,excepted_endpoints,80
zaffre_rda_b4_128,exceptions,9
zaffre_rda_b4_128,hold_slack_ns,0.063039
zaffre_rda_b4_128,max_delays_ns,7.02
zaffre_rda_b4_128,period_ns,7.81
zaffre_rda_b4_128,power_mw,96.5752
zaffre_rda_b4_128,setup_slack_ns,0.084301
zaffre_rda_b4_128,synth_cells,44360
zaffre_rda_b4_128,timed_endpoints,42508
zaffre_rda_b4_128,wire_length_um,4.73771e+06
zaffre_rda_b4_lp,bench_confirm_per_cycle,1
zaffre_rda_b4_lp,bench_detections_per_cycle,2
zaffre_rda_b4_lp,bench_hot_bucket_per_cycle,1
zaffre_rda_b4_lp,bench_pool_confirm_per_cycle,0.25
zaffre_rda_b4_lp,bench_pool_hot_per_cycle,0.5
zaffre_rda_b4_lp,bench_random_accepted_per_cycle,0.23
zaffre_rda_b4_lp,cell_area_um2,962365
zaffre_rda_b4_lp,core_area_um2,4.51384e+06
zaffre_rda_b4_lp,die_area_um2,4.60657e+06
zaffre_rda_b4_lp,excepted_endpoints,80
zaffre_rda_b4_lp,exceptions,9
zaffre_rda_b4_lp,hold_slack_ns,0.058398
zaffre_rda_b4_lp,max_delays_ns,7.83
zaffre_rda_b4_lp,period_ns,8.7
zaffre_rda_b4_lp,power_mw,48.8021
zaffre_rda_b4_lp,setup_slack_ns,1.1904
zaffre_rda_b4_lp,synth_cells,28902
zaffre_rda_b4_lp,timed_endpoints,43006
zaffre_rda_b4_lp,wire_length_um,3.76808e+06
zaffre_rda_metal,bench_confirm_per_cycle,1
zaffre_rda_metal,bench_detections_per_cycle,2
zaffre_rda_metal,bench_hot_bucket_per_cycle,1
zaffre_rda_metal,bench_pool_confirm_per_cycle,0.25
zaffre_rda_metal,bench_pool_hot_per_cycle,0.5
zaffre_rda_metal,bench_random_accepted_per_cycle,0.177
zaffre_rda_metal,cell_area_um2,901162
zaffre_rda_metal,core_area_um2,3.94792e+06
zaffre_rda_metal,die_area_um2,4.03467e+06
zaffre_rda_metal,excepted_endpoints,80
zaffre_rda_metal,exceptions,9
zaffre_rda_metal,hold_slack_ns,0.044194
zaffre_rda_metal,max_delays_ns,7.83
zaffre_rda_metal,period_ns,8.7
zaffre_rda_metal,power_mw,77.851
zaffre_rda_metal,setup_slack_ns,0.899344
zaffre_rda_metal,synth_cells,37246
zaffre_rda_metal,timed_endpoints,35842
zaffre_rda_metal,wire_length_um,3.34188e+06
