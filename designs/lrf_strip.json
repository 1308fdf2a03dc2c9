{
  "top": "lrf_strip",
  "files": [
    "rtl/lrf_pkg.sv",
    "rtl/lrf_sync.sv",
    "rtl/lrf_reset_sync.sv",
    "rtl/lrf_clock_gate.sv",
    "rtl/lrf_sched.sv",
    "rtl/lrf_tx_dist.sv",
    "rtl/lrf_tx_group.sv",
    "rtl/lrf_rx_steer.sv",
    "rtl/lrf_rx_train.sv",
    "rtl/lrf_rx_deser.sv",
    "rtl/lrf_rx_fifo.sv",
    "rtl/lrf_rx_group.sv",
    "rtl/lrf_rx_merge.sv",
    "rtl/lrf_btu.sv",
    "rtl/lrf_regs.sv",
    "rtl/lrf_ring_node.sv",
    "rtl/lrf_tile.sv",
    "rtl/lrf_spine.sv",
    "rtl/lrf_ring_root.sv",
    "rtl/lrf_seq.sv",
    "rtl/lrf_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrf_strip_tb",
    "files": [
      "tb/lrf_bench_pkg.sv",
      "tb/lrf_bond_channel.sv",
      "tb/lrf_far_transmitter.sv",
      "tb/lrf_far_receiver.sv",
      "tb/lrf_flit_scoreboard.sv",
      "tb/lrf_mesh_stop.sv",
      "tb/lrf_ring_host.sv",
      "tb/lrf_strip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=repair",
      "+test=fallback",
      "+test=ctrl_loss",
      "+test=skew",
      "+test=bond_test",
      "+test=ring",
      "+test=resets",
      "+test=ring_reset",
      "+test=credit_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lrf_model.py",
  "macros": [
    "lrf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrf_strip/config.mk",
    "sdc": [
      "constraints/lrf_strip.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
