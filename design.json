{
  "top": "meq",
  "files": [
    "rtl/meq_sync.sv",
    "rtl/meq_reset_handshake.sv",
    "rtl/meq_clock_gate.sv",
    "rtl/meq_sram_256x32.sv",
    "rtl/meq_sram_256x128.sv",
    "rtl/meq_sine_table.sv",
    "rtl/meq_bin_buffer.sv",
    "rtl/meq_derotator.sv",
    "rtl/meq_lane.sv",
    "rtl/meq_slicer.sv",
    "rtl/meq_loop_filter.sv",
    "rtl/meq_link.sv",
    "rtl/meq_host.sv",
    "rtl/meq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meq_tb",
    "files": [
      "tb/meq_model_pkg.sv",
      "tb/meq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=framing",
      "+test=numerics",
      "+test=phase",
      "+test=reset_compute",
      "+test=reset_host",
      "+test=reset_both",
      "+test=drop_saturation",
      "+test=mask_streams",
      "+test=mask_apply_reset",
      "+test=reset_after_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/meq_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/meq_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
