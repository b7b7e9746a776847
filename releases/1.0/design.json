{
  "top": "meq",
  "files": [
    "releases/1.0/rtl/meq_sync.sv",
    "releases/1.0/rtl/meq_reset_handshake.sv",
    "releases/1.0/rtl/meq_clock_gate.sv",
    "releases/1.0/rtl/meq_sram_256x32.sv",
    "releases/1.0/rtl/meq_sram_256x128.sv",
    "releases/1.0/rtl/meq_sine_table.sv",
    "releases/1.0/rtl/meq_bin_buffer.sv",
    "releases/1.0/rtl/meq_derotator.sv",
    "releases/1.0/rtl/meq_lane.sv",
    "releases/1.0/rtl/meq_slicer.sv",
    "releases/1.0/rtl/meq_loop_filter.sv",
    "releases/1.0/rtl/meq_link.sv",
    "releases/1.0/rtl/meq_host.sv",
    "releases/1.0/rtl/meq.sv"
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
      "releases/1.0/tb/meq_model_pkg.sv",
      "releases/1.0/tb/meq_tb.sv"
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
      "+test=drop_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "releases/1.0/tb/meq_model_pkg.sv",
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
