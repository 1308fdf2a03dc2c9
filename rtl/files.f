rtl/lrf_pkg.sv
rtl/lrf_sync.sv
rtl/lrf_reset_sync.sv
rtl/lrf_clock_gate.sv
rtl/lrf_sched.sv
rtl/lrf_tx_dist.sv
rtl/lrf_tx_group.sv
rtl/lrf_rx_steer.sv
rtl/lrf_rx_train.sv
rtl/lrf_rx_deser.sv
rtl/lrf_rx_fifo.sv
rtl/lrf_rx_group.sv
rtl/lrf_rx_merge.sv
rtl/lrf_btu.sv
rtl/lrf_regs.sv
rtl/lrf_ring_node.sv
rtl/lrf_tile.sv
rtl/lrf_spine.sv
rtl/lrf_ring_root.sv
rtl/lrf_seq.sv
rtl/lrf_strip.sv
