name,figure,value
lrf_tile,cell_area_um2,7371.36
lrf_tile,core_area_um2,12994.6
lrf_tile,die_area_um2,13615
lrf_tile,excepted_endpoints,110
lrf_tile,exceptions,8
lrf_tile,hold_slack_ns,-0.12982
lrf_tile,max_delays_ns,2.8888
lrf_tile,period_ns,0.8888
lrf_tile,power_mw,23.355
lrf_tile,setup_slack_ns,0.029422
lrf_tile,synth_cells,40976
lrf_tile,timed_endpoints,40242
lrf_tile,wire_length_um,296671
