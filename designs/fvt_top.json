{
  "top": "fvt_top",
  "files": [
    "rtl/fvt_pkg.sv",
    "rtl/fvt_part_pkg.sv",
    "rtl/fvt_clock_gate.sv",
    "rtl/fvt_sram_256x128.sv",
    "rtl/fvt_req_queue.sv",
    "rtl/fvt_root_gate.sv",
    "rtl/fvt_window.sv",
    "rtl/fvt_row_match.sv",
    "rtl/fvt_victim_rank.sv",
    "rtl/fvt_enforce.sv",
    "rtl/fvt_update_apply.sv",
    "rtl/fvt_lanes.sv",
    "rtl/fvt_bank_arb.sv",
    "rtl/fvt_writeback.sv",
    "rtl/fvt_table_clear.sv",
    "rtl/fvt_sweep.sv",
    "rtl/fvt_sweep_look.sv",
    "rtl/fvt_event_buf.sv",
    "rtl/fvt_admit.sv",
    "rtl/fvt_part.sv",
    "rtl/fvt_regfile_64x64.sv",
    "rtl/fvt_sync.sv",
    "rtl/fvt_reset_sync.sv",
    "rtl/fvt_fifo.sv",
    "rtl/fvt_skid.sv",
    "rtl/fvt_rf_fifo.sv",
    "rtl/fvt_desc_in.sv",
    "rtl/fvt_vrd_return.sv",
    "rtl/fvt_upd_queue.sv",
    "rtl/fvt_exp_queue.sv",
    "rtl/fvt_counters.sv",
    "rtl/fvt_tick.sv",
    "rtl/fvt_regs.sv",
    "rtl/fvt_ahb_slave.sv",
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
  "model": "tb/fvt_ref.sv",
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
