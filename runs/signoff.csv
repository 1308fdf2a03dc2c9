name,figure,value
lrf_strip,bench_cycles,5423
lrf_strip,bench_flits_per_cycle,2
lrf_strip,bench_rx_latency_cycles,8
lrf_strip,bench_tx_latency_cycles,7
lrf_strip,bench_virus_end_ns,3099
lrf_strip,bench_virus_start_ns,1678
lrf_strip,cell_area_um2,2417.38
lrf_strip,core_area_um2,138316
lrf_strip,die_area_um2,142682
lrf_strip,excepted_endpoints,90
lrf_strip,exceptions,10
lrf_strip,hold_slack_ns,0.002538
lrf_strip,max_delays_ns,2.8888
lrf_strip,period_ns,0.8888
lrf_strip,power_mw,279.243
lrf_strip,setup_slack_ns,0.074459
lrf_strip,synth_cells,7286
lrf_strip,timed_endpoints,18930
lrf_strip,wire_length_um,163597
lrf_strip_1250,bench_cycles,5814
lrf_strip_1250,bench_flits_per_cycle,2
lrf_strip_1250,bench_rx_latency_cycles,8
lrf_strip_1250,bench_tx_latency_cycles,7
lrf_strip_1250,bench_virus_end_ns,2943
lrf_strip_1250,bench_virus_start_ns,1663
lrf_strip_1250,cell_area_um2,2486.05
lrf_strip_1250,core_area_um2,138316
lrf_strip_1250,die_area_um2,142682
lrf_strip_1250,excepted_endpoints,90
lrf_strip_1250,exceptions,10
lrf_strip_1250,hold_slack_ns,0.006411
lrf_strip_1250,max_delays_ns,2.8
lrf_strip_1250,period_ns,0.8
lrf_strip_1250,power_mw,313.125
lrf_strip_1250,setup_slack_ns,0.00157
lrf_strip_1250,synth_cells,7288
lrf_strip_1250,timed_endpoints,18930
lrf_strip_1250,wire_length_um,165076
lrf_strip_eco,bench_cycles,5423
lrf_strip_eco,bench_flits_per_cycle,2
lrf_strip_eco,bench_rx_latency_cycles,8
lrf_strip_eco,bench_tx_latency_cycles,7
lrf_strip_eco,bench_virus_end_ns,3099
lrf_strip_eco,bench_virus_start_ns,1678
lrf_strip_eco,cell_area_um2,2492.66
lrf_strip_eco,core_area_um2,138316
lrf_strip_eco,die_area_um2,142682
lrf_strip_eco,excepted_endpoints,90
lrf_strip_eco,exceptions,10
lrf_strip_eco,hold_slack_ns,0.007723
lrf_strip_eco,max_delays_ns,2.8888
lrf_strip_eco,period_ns,0.8888
lrf_strip_eco,power_mw,285.491
lrf_strip_eco,setup_slack_ns,0.055179
lrf_strip_eco,synth_cells,7284
lrf_strip_eco,timed_endpoints,18930
lrf_strip_eco,wire_length_um,164539
lrf_tile,bench_cycles,5423
lrf_tile,bench_flits_per_cycle,2
lrf_tile,bench_rx_latency_cycles,8
lrf_tile,bench_tx_latency_cycles,7
lrf_tile,bench_virus_end_ns,3099
lrf_tile,bench_virus_start_ns,1678
lrf_tile,cell_area_um2,7188.8
lrf_tile,core_area_um2,12994.6
lrf_tile,die_area_um2,13615
lrf_tile,excepted_endpoints,118
lrf_tile,exceptions,9
lrf_tile,hold_slack_ns,0.006852
lrf_tile,max_delays_ns,2.8888
lrf_tile,period_ns,0.8888
lrf_tile,power_mw,31.7588
lrf_tile,setup_slack_ns,0.062541
lrf_tile,synth_cells,40976
lrf_tile,timed_endpoints,40234
lrf_tile,wire_length_um,280458
lrf_tile_1250,bench_cycles,5814
lrf_tile_1250,bench_flits_per_cycle,2
lrf_tile_1250,bench_rx_latency_cycles,8
lrf_tile_1250,bench_tx_latency_cycles,7
lrf_tile_1250,bench_virus_end_ns,2943
lrf_tile_1250,bench_virus_start_ns,1663
lrf_tile_1250,cell_area_um2,7214.77
lrf_tile_1250,core_area_um2,12994.6
lrf_tile_1250,die_area_um2,13615
lrf_tile_1250,excepted_endpoints,122
lrf_tile_1250,exceptions,9
lrf_tile_1250,hold_slack_ns,0.004858
lrf_tile_1250,max_delays_ns,2.8
lrf_tile_1250,period_ns,0.8
lrf_tile_1250,power_mw,35.5994
lrf_tile_1250,setup_slack_ns,0.035127
lrf_tile_1250,synth_cells,41084
lrf_tile_1250,timed_endpoints,40382
lrf_tile_1250,wire_length_um,280831
lrf_tile_eco,bench_cycles,5423
lrf_tile_eco,bench_flits_per_cycle,2
lrf_tile_eco,bench_rx_latency_cycles,8
lrf_tile_eco,bench_tx_latency_cycles,7
lrf_tile_eco,bench_virus_end_ns,3099
lrf_tile_eco,bench_virus_start_ns,1678
lrf_tile_eco,cell_area_um2,7239.96
lrf_tile_eco,core_area_um2,12994.6
lrf_tile_eco,die_area_um2,13615
lrf_tile_eco,excepted_endpoints,122
lrf_tile_eco,exceptions,9
lrf_tile_eco,hold_slack_ns,0.006463
lrf_tile_eco,max_delays_ns,2.8888
lrf_tile_eco,period_ns,0.8888
lrf_tile_eco,power_mw,32.5724
lrf_tile_eco,setup_slack_ns,0.03887
lrf_tile_eco,synth_cells,41166
lrf_tile_eco,timed_endpoints,40382
lrf_tile_eco,wire_length_um,283540
