name,figure,value
d2drx,bench_flits_per_kilocycle,2000
d2drx,bench_latency_cycles,13
d2drx,bench_latency_spread_cycles,0
d2drx,bench_traffic_end_ns,2069
d2drx,bench_traffic_start_ns,1181
d2drx,cell_area_um2,4410.36
d2drx,core_area_um2,74477
d2drx,die_area_um2,76853.6
d2drx,excepted_endpoints,114
d2drx,exceptions,7
d2drx,hold_slack_ns,0.007102
d2drx,max_delays_ns,25.5156
d2drx,period_ns,0.888888
d2drx,power_mw,100.807
d2drx,setup_slack_ns,0.064387
d2drx,synth_cells,20408
d2drx,timed_endpoints,40712
d2drx,wire_length_um,527934
rx_module,bench_flits_per_kilocycle,2000
rx_module,bench_latency_cycles,13
rx_module,bench_latency_spread_cycles,0
rx_module,bench_traffic_end_ns,2069
rx_module,bench_traffic_start_ns,1181
rx_module,cell_area_um2,4681.01
rx_module,core_area_um2,12800.9
rx_module,die_area_um2,13299.4
rx_module,excepted_endpoints,0
rx_module,exceptions,1
rx_module,hold_slack_ns,0.008033
rx_module,period_ns,0.888888
rx_module,power_mw,20.2732
rx_module,setup_slack_ns,0.093654
rx_module,synth_cells,23768
rx_module,timed_endpoints,37346
rx_module,wire_length_um,201744
