{
  "top": "parowan_ec",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram.sv",
    "rtl/ec_mem_port.sv",
    "rtl/ec_stream_in.sv",
    "rtl/ec_rx_buffer.sv",
    "rtl/ec_scheduler.sv",
    "rtl/ec_history_path.sv",
    "rtl/ec_coef_path.sv",
    "rtl/ec_mac_lane.sv",
    "rtl/ec_residual.sv",
    "rtl/ec_correlator.sv",
    "rtl/ec_ring_node.sv",
    "rtl/ec_ring_bridge.sv",
    "rtl/parowan_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.58,
      "target_ns": 12.58
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "parowan_ec_tb",
    "files": [
      "tests/tb/parowan_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=latency_lead",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=commands",
      "+test=reset_both +seed=5 +case=reset",
      "+test=pairing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
