{
  "top": "bf_tile",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/stop_config.sv",
    "rtl/stop_estimate.sv",
    "rtl/stop_message.sv",
    "rtl/stop_route.sv",
    "rtl/stop_inject.sv",
    "rtl/stop_eject.sv",
    "rtl/stop_ring.sv",
    "rtl/stop_passthru.sv",
    "rtl/bf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bf_ring_tb",
    "files": [
      "rtl/bf_clock_mux.sv",
      "rtl/bf_clock_phase_gate.sv",
      "rtl/bf_sync.sv",
      "rtl/bf_reset_sync.sv",
      "rtl/bf_tap_buffer.sv",
      "rtl/ring_link.sv",
      "rtl/ring_regport.sv",
      "rtl/ring_counter_bank.sv",
      "rtl/ring_reset.sv",
      "rtl/ring_tcc.sv",
      "rtl/bf_ring.sv",
      "tb/bf_ring_agents.sv",
      "tb/bf_ring_passthru.sv",
      "tb/bf_ring_regport.sv",
      "tb/bf_ring_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stop0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_tile/config.mk",
    "sdc": [
      "constraints/bf_tile.sdc"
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
