tb/lrf_bench_pkg.sv
tb/lrf_bond_channel.sv
tb/lrf_far_transmitter.sv
tb/lrf_far_receiver.sv
tb/lrf_flit_scoreboard.sv
tb/lrf_mesh_stop.sv
tb/lrf_ring_host.sv
tb/lrf_strip_tb.sv
