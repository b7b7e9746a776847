{
  "top": "meq",
  "files": [
    "build/eco/src/rtl/meq_sync.sv",
    "build/eco/src/rtl/meq_reset_handshake.sv",
    "build/eco/src/rtl/meq_clock_gate.sv",
    "build/eco/src/rtl/meq_sram_256x32.sv",
    "build/eco/src/rtl/meq_sram_256x128.sv",
    "build/eco/src/rtl/meq_sine_table.sv",
    "build/eco/src/rtl/meq_bin_buffer.sv",
    "build/eco/src/rtl/meq_derotator.sv",
    "build/eco/src/rtl/meq_lane.sv",
    "build/eco/src/rtl/meq_slicer.sv",
    "build/eco/src/rtl/meq_loop_filter.sv",
    "build/eco/src/rtl/meq_link.sv",
    "build/eco/src/rtl/meq_host.sv",
    "build/eco/src/rtl/meq.sv"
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
      "build/eco/src/tb/meq_model_pkg.sv",
      "build/eco/src/tb/meq_tb.sv"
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
  "model": "build/eco/src/tb/meq_model_pkg.sv",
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
