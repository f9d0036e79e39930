{
  "top": "fvt_top",
  "files": [
    "build/eco/src/rtl/fvt_pkg.sv",
    "build/eco/src/rtl/fvt_part_pkg.sv",
    "build/eco/src/rtl/fvt_clock_gate.sv",
    "build/eco/src/rtl/fvt_sram_256x128.sv",
    "build/eco/src/rtl/fvt_req_queue.sv",
    "build/eco/src/rtl/fvt_root_gate.sv",
    "build/eco/src/rtl/fvt_window.sv",
    "build/eco/src/rtl/fvt_row_match.sv",
    "build/eco/src/rtl/fvt_victim_rank.sv",
    "build/eco/src/rtl/fvt_enforce.sv",
    "build/eco/src/rtl/fvt_update_apply.sv",
    "build/eco/src/rtl/fvt_lanes.sv",
    "build/eco/src/rtl/fvt_bank_arb.sv",
    "build/eco/src/rtl/fvt_writeback.sv",
    "build/eco/src/rtl/fvt_table_clear.sv",
    "build/eco/src/rtl/fvt_sweep.sv",
    "build/eco/src/rtl/fvt_sweep_look.sv",
    "build/eco/src/rtl/fvt_event_buf.sv",
    "build/eco/src/rtl/fvt_admit.sv",
    "build/eco/src/rtl/fvt_part.sv",
    "build/eco/src/rtl/fvt_regfile_64x64.sv",
    "build/eco/src/rtl/fvt_sync.sv",
    "build/eco/src/rtl/fvt_reset_sync.sv",
    "build/eco/src/rtl/fvt_fifo.sv",
    "build/eco/src/rtl/fvt_skid.sv",
    "build/eco/src/rtl/fvt_rf_fifo.sv",
    "build/eco/src/rtl/fvt_desc_in.sv",
    "build/eco/src/rtl/fvt_vrd_return.sv",
    "build/eco/src/rtl/fvt_upd_queue.sv",
    "build/eco/src/rtl/fvt_exp_queue.sv",
    "build/eco/src/rtl/fvt_counters.sv",
    "build/eco/src/rtl/fvt_tick.sv",
    "build/eco/src/rtl/fvt_regs.sv",
    "build/eco/src/rtl/fvt_ahb_slave.sv",
    "build/eco/src/rtl/fvt_top.sv"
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
      "build/eco/src/tb/macros/fakeram_256x128.v",
      "build/eco/src/tb/macros/fakeregfile_64x64.v",
      "build/eco/src/tb/fvt_ref.sv",
      "build/eco/src/tb/fvt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter",
      "+test=idle",
      "+test=review",
      "+test=cases",
      "+test=resets",
      "+test=ahb",
      "+test=expiry",
      "+test=backpressure",
      "+test=updates",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/fvt_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fvt_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fvt_top/settings.tcl",
    "sdc": [
      "constraints/fvt_top.func.sdc",
      "constraints/fvt_top.shift.sdc"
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
