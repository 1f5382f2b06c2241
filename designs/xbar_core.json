{
  "top": "xbar_core",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_clock_buf.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_reset_copy.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_shift_clk_gen.sv",
    "rtl/xbar_scan_en_retime.sv",
    "rtl/xbar_apb_regs.sv",
    "rtl/xbar_req_tracker.sv",
    "rtl/xbar_req_bank.sv",
    "rtl/xbar_rr_pick.sv",
    "rtl/xbar_rr_first.sv",
    "rtl/xbar_out_sched.sv",
    "rtl/xbar_in_accept.sv",
    "rtl/xbar_skid_ctrl.sv",
    "rtl/xbar_allocator.sv",
    "rtl/xbar_credit.sv",
    "rtl/xbar_flit_ctrl.sv",
    "rtl/xbar_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_core_tb",
    "files": [
      "model/xbar_ref_model.sv",
      "tb/xbar_bench_pkg.sv",
      "tb/xbar_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=starve +seed=1",
      "+test=priority +seed=1",
      "+test=vc_pair +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_both +seed=1",
      "+test=reset_xfer +seed=1",
      "+test=credit_init +seed=1",
      "+test=apb +seed=1",
      "+test=random +seed=1",
      "+test=test_mode +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_ref_model.sv",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/core/config.mk",
    "sdc": [
      "constraints/xbar_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
