{
  "top": "fvt_top",
  "files": [
    "rtl/fvt_pkg.sv",
    "rtl/fvt_sram_256x128.sv",
    "rtl/fvt_regfile_64x64.sv",
    "rtl/fvt_clock_gate.sv",
    "rtl/fvt_sync.sv",
    "rtl/fvt_reset_sync.sv",
    "rtl/fvt_part.sv",
    "rtl/fvt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fvt_tb",
    "files": [
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/fvt_ref.sv",
      "tb/fvt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fvt_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fvt_top/config.mk",
    "sdc": [
      "constraints/fvt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
