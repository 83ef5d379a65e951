name,figure,value
dbd,bench_cycles,27389
dbd,bench_idle_from_ns,545
dbd,bench_idle_to_ns,4309
dbd,bench_traffic_from_ns,1092
dbd,bench_traffic_to_ns,16381
dbd,bench_verdict_interval_cycles,136
dbd,bench_verdict_latency_cycles,101
dbd,cell_area_um2,11541.4
dbd,core_area_um2,23426.9
dbd,die_area_um2,24796.9
dbd,excepted_endpoints,8
dbd,exceptions,13
dbd,hold_slack_ns,0.005891
dbd,max_delays_ns,6.823
dbd,period_ns,0.941
dbd,power_mw,49.7213
dbd,setup_slack_ns,0.022479
dbd,synth_cells,77425
dbd,timed_endpoints,40490
dbd,wire_length_um,512376
