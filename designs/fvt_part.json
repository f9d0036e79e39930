{
  "top": "fvt_part",
  "files": [
    "rtl/fvt_pkg.sv",
    "rtl/fvt_sram_256x128.sv",
    "rtl/fvt_clock_gate.sv",
    "rtl/fvt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fvt_tb",
    "files": [
      "rtl/fvt_regfile_64x64.sv",
      "rtl/fvt_sync.sv",
      "rtl/fvt_reset_sync.sv",
      "rtl/fvt_top.sv",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/fvt_ref.sv",
      "tb/fvt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fvt_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fvt_part/config.mk",
    "sdc": [
      "constraints/fvt_part.func.sdc"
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
