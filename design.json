{
  "top": "bf_ring",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_clock_mux.sv",
    "rtl/bf_clock_phase_gate.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_tap_buffer.sv",
    "rtl/stop_config.sv",
    "rtl/stop_estimate.sv",
    "rtl/stop_message.sv",
    "rtl/stop_route.sv",
    "rtl/stop_inject.sv",
    "rtl/stop_eject.sv",
    "rtl/stop_ring.sv",
    "rtl/stop_passthru.sv",
    "rtl/bf_tile.sv",
    "rtl/ring_link.sv",
    "rtl/ring_regport.sv",
    "rtl/ring_counter_bank.sv",
    "rtl/ring_reset.sv",
    "rtl/ring_tcc.sv",
    "rtl/bf_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_test",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_ring_tb",
    "files": [
      "tb/bf_ring_agents.sv",
      "tb/bf_ring_passthru.sv",
      "tb/bf_ring_regport.sv",
      "tb/bf_ring_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=latency",
      "+test=reorder",
      "+test=stall",
      "+test=starve",
      "+test=regport",
      "+test=reset_ring",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=shift",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ring_model.cpp",
  "macros": [
    "bf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_ring/config.mk",
    "sdc": [
      "constraints/bf_ring.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_flits_per_stop",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
