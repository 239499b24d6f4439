name,figure,value
zaffre_rda,bench_detections_per_cycle,2
zaffre_rda,bench_hot_bucket_per_cycle,1
zaffre_rda,bench_pool_hot_per_cycle,0.5
zaffre_rda,cell_area_um2,852149
zaffre_rda,core_area_um2,3.94792e+06
zaffre_rda,die_area_um2,4.03467e+06
zaffre_rda,excepted_endpoints,80
zaffre_rda,exceptions,9
zaffre_rda,hold_slack_ns,0.06076
zaffre_rda,max_delays_ns,8
zaffre_rda,period_ns,8.7
zaffre_rda,power_mw,74.3617
zaffre_rda,setup_slack_ns,0.840771
zaffre_rda,synth_cells,35262
zaffre_rda,timed_endpoints,34282
zaffre_rda,wire_length_um,3.18608e+06
