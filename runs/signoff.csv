name,figure,value
rx_module,bench_flits_per_kilocycle,2000
rx_module,bench_latency_cycles,13
rx_module,bench_latency_spread_cycles,0
rx_module,bench_traffic_end_ns,2047
rx_module,bench_traffic_start_ns,1160
rx_module,cell_area_um2,4809.36
rx_module,core_area_um2,12800.9
rx_module,die_area_um2,13299.4
rx_module,excepted_endpoints,0
rx_module,exceptions,1
rx_module,hold_slack_ns,0.008278
rx_module,period_ns,0.888888
rx_module,power_mw,20.2916
rx_module,setup_slack_ns,0.040869
rx_module,synth_cells,23588
rx_module,timed_endpoints,37336
rx_module,wire_length_um,204874
