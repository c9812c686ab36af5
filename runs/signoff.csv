name,figure,value
sf_cluster,bench_lookup_latency_cycles,8
sf_cluster,bench_req_per_cycle,0.995
sf_cluster,cell_area_um2,6518.09
sf_cluster,core_area_um2,131472
sf_cluster,die_area_um2,132186
sf_cluster,excepted_endpoints,1378
sf_cluster,exceptions,72
sf_cluster,hold_slack_ns,-0.002684
sf_cluster,max_delays_ns,11.111
sf_cluster,multicycles,3
sf_cluster,period_ns,1.111
sf_cluster,power_mw,146.097
sf_cluster,setup_slack_ns,0.000382
sf_cluster,synth_cells,34284
sf_cluster,timed_endpoints,75675
sf_cluster,wire_length_um,402014
sf_slice,bench_lookup_latency_cycles,8
sf_slice,bench_req_per_cycle,0.995
sf_slice,cell_area_um2,4362.99
sf_slice,core_area_um2,23963.9
sf_slice,die_area_um2,24278.8
sf_slice,excepted_endpoints,0
sf_slice,exceptions,12
sf_slice,hold_slack_ns,-0.011705
sf_slice,period_ns,1.111
sf_slice,power_mw,27.0652
sf_slice,setup_slack_ns,-0.037967
sf_slice,synth_cells,25490
sf_slice,timed_endpoints,34024
sf_slice,wire_length_um,332299
