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
dbd_eco,bench_cycles,27389
dbd_eco,bench_idle_from_ns,545
dbd_eco,bench_idle_to_ns,4309
dbd_eco,bench_traffic_from_ns,1092
dbd_eco,bench_traffic_to_ns,16381
dbd_eco,bench_verdict_interval_cycles,136
dbd_eco,bench_verdict_latency_cycles,101
dbd_eco,cell_area_um2,11543
dbd_eco,core_area_um2,23426.9
dbd_eco,die_area_um2,24796.9
dbd_eco,eco_cells_changed,237
dbd_eco,excepted_endpoints,8
dbd_eco,exceptions,13
dbd_eco,hold_slack_ns,0.006438
dbd_eco,max_delays_ns,6.823
dbd_eco,period_ns,0.941
dbd_eco,power_mw,49.9457
dbd_eco,setup_slack_ns,0.003063
dbd_eco,synth_cells,77425
dbd_eco,timed_endpoints,40490
dbd_eco,wire_length_um,512464
dbd_failsafe,bench_cycles,27389
dbd_failsafe,bench_idle_from_ns,545
dbd_failsafe,bench_idle_to_ns,4309
dbd_failsafe,bench_traffic_from_ns,1092
dbd_failsafe,bench_traffic_to_ns,16381
dbd_failsafe,bench_verdict_interval_cycles,136
dbd_failsafe,bench_verdict_latency_cycles,101
dbd_failsafe,cell_area_um2,11544
dbd_failsafe,core_area_um2,23426.9
dbd_failsafe,die_area_um2,24796.9
dbd_failsafe,eco_cells_changed,19
dbd_failsafe,excepted_endpoints,8
dbd_failsafe,exceptions,13
dbd_failsafe,hold_slack_ns,0.006438
dbd_failsafe,max_delays_ns,6.823
dbd_failsafe,period_ns,0.941
dbd_failsafe,power_mw,49.9458
dbd_failsafe,setup_slack_ns,0.003038
dbd_failsafe,synth_cells,77294
dbd_failsafe,timed_endpoints,40494
dbd_failsafe,wire_length_um,512899
dbd_leakage,bench_cycles,27389
dbd_leakage,bench_idle_from_ns,545
dbd_leakage,bench_idle_to_ns,4309
dbd_leakage,bench_traffic_from_ns,1092
dbd_leakage,bench_traffic_to_ns,16381
dbd_leakage,bench_verdict_interval_cycles,136
dbd_leakage,bench_verdict_latency_cycles,101
dbd_leakage,cell_area_um2,11544
dbd_leakage,core_area_um2,23426.9
dbd_leakage,die_area_um2,24796.9
dbd_leakage,excepted_endpoints,8
dbd_leakage,exceptions,13
dbd_leakage,hold_slack_ns,0.007468
dbd_leakage,leakage_cells_changed,0
dbd_leakage,max_delays_ns,6.823
dbd_leakage,period_ns,0.941
dbd_leakage,power_mw,49.4257
dbd_leakage,setup_slack_ns,0.003604
dbd_leakage,synth_cells,77294
dbd_leakage,timed_endpoints,40494
dbd_leakage,wire_length_um,512899
dbd_spare,bench_cycles,27389
dbd_spare,bench_idle_from_ns,545
dbd_spare,bench_idle_to_ns,4309
dbd_spare,bench_traffic_from_ns,1092
dbd_spare,bench_traffic_to_ns,16381
dbd_spare,bench_verdict_interval_cycles,136
dbd_spare,bench_verdict_latency_cycles,101
dbd_spare,cell_area_um2,11647.2
dbd_spare,core_area_um2,23426.9
dbd_spare,die_area_um2,24796.9
dbd_spare,excepted_endpoints,8
dbd_spare,exceptions,13
dbd_spare,hold_slack_ns,0.00748
dbd_spare,max_delays_ns,6.823
dbd_spare,period_ns,0.941
dbd_spare,power_mw,49.4248
dbd_spare,setup_slack_ns,0.003588
dbd_spare,synth_cells,77294
dbd_spare,timed_endpoints,40494
dbd_spare,wire_length_um,514261
