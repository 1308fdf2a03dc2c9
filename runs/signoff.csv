name,figure,value
lrf_tile,bench_cycles,5423
lrf_tile,bench_flits_per_cycle,2
lrf_tile,bench_rx_latency_cycles,8
lrf_tile,bench_tx_latency_cycles,7
lrf_tile,cell_area_um2,7362.97
lrf_tile,core_area_um2,12994.6
lrf_tile,die_area_um2,13615
lrf_tile,excepted_endpoints,118
lrf_tile,exceptions,9
lrf_tile,hold_slack_ns,0.006872
lrf_tile,max_delays_ns,2.8888
lrf_tile,period_ns,0.8888
lrf_tile,power_mw,23.2035
lrf_tile,setup_slack_ns,0.069457
lrf_tile,synth_cells,40976
lrf_tile,timed_endpoints,40234
lrf_tile,wire_length_um,295804
