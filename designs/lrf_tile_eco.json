{
  "top": "lrf_tile",
  "files": [
    "build/eco/src/rtl/lrf_pkg.sv",
    "build/eco/src/rtl/lrf_sync.sv",
    "build/eco/src/rtl/lrf_reset_sync.sv",
    "build/eco/src/rtl/lrf_clock_gate.sv",
    "build/eco/src/rtl/lrf_sched.sv",
    "build/eco/src/rtl/lrf_tx_dist.sv",
    "build/eco/src/rtl/lrf_tx_group.sv",
    "build/eco/src/rtl/lrf_rx_steer.sv",
    "build/eco/src/rtl/lrf_rx_train.sv",
    "build/eco/src/rtl/lrf_rx_deser.sv",
    "build/eco/src/rtl/lrf_rx_fifo.sv",
    "build/eco/src/rtl/lrf_rx_group.sv",
    "build/eco/src/rtl/lrf_rx_merge.sv",
    "build/eco/src/rtl/lrf_btu.sv",
    "build/eco/src/rtl/lrf_regs.sv",
    "build/eco/src/rtl/lrf_ring_node.sv",
    "build/eco/src/rtl/lrf_tile.sv"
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
      "build/eco/src/rtl/lrf_spine.sv",
      "build/eco/src/rtl/lrf_ring_root.sv",
      "build/eco/src/rtl/lrf_seq.sv",
      "build/eco/src/rtl/lrf_strip.sv",
      "build/eco/src/tb/lrf_bench_pkg.sv",
      "build/eco/src/tb/lrf_bond_channel.sv",
      "build/eco/src/tb/lrf_far_transmitter.sv",
      "build/eco/src/tb/lrf_far_receiver.sv",
      "build/eco/src/tb/lrf_flit_scoreboard.sv",
      "build/eco/src/tb/lrf_mesh_stop.sv",
      "build/eco/src/tb/lrf_ring_host.sv",
      "build/eco/src/tb/lrf_strip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "model": "build/eco/src/model/lrf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrf_tile/config.mk",
    "sdc": [
      "constraints/lrf_tile.func.sdc"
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
