name,figure,value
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
