name,figure,value
sf_cluster,bench_few_patterns_req_per_cycle,0.9993
sf_cluster,bench_few_patterns_update_share,0.2502
sf_cluster,bench_few_patterns_window_req_per_cycle,0.996
sf_cluster,bench_lookup_latency_cycles,8
sf_cluster,bench_req_per_cycle,0.9913
sf_cluster,cell_area_um2,5724.05
sf_cluster,core_area_um2,135805
sf_cluster,die_area_um2,136532
sf_cluster,excepted_endpoints,1358
sf_cluster,exceptions,63
sf_cluster,hold_slack_ns,0.005089
sf_cluster,max_delays_ns,11.111
sf_cluster,multicycles,3
sf_cluster,period_ns,1.111
sf_cluster,power_mw,156.462
sf_cluster,setup_slack_ns,0.009511
sf_cluster,synth_cells,33360
sf_cluster,timed_endpoints,79310
sf_cluster,wire_length_um,408292
sf_slice,bench_slice_lookup_cycles,3
sf_slice,bench_slice_req_per_cycle,0.666
sf_slice,bench_slice_update_share,0.246
sf_slice,cell_area_um2,4117.23
sf_slice,core_area_um2,24873.2
sf_slice,die_area_um2,25194.2
sf_slice,excepted_endpoints,0
sf_slice,exceptions,11
sf_slice,hold_slack_ns,0.003476
sf_slice,period_ns,1.111
sf_slice,power_mw,29.6846
sf_slice,setup_slack_ns,0.005486
sf_slice,synth_cells,25687
sf_slice,timed_endpoints,37847
sf_slice,wire_length_um,336034
