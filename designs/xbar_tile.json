{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "xbar_core_tb",
    "files": [
      "rtl/xbar_clock_mux.sv",
      "rtl/xbar_clock_buf.sv",
      "rtl/xbar_sync.sv",
      "rtl/xbar_reset_sync.sv",
      "rtl/xbar_shift_clk_gen.sv",
      "rtl/xbar_apb_regs.sv",
      "rtl/xbar_req_tracker.sv",
      "rtl/xbar_req_bank.sv",
      "rtl/xbar_rr_pick.sv",
      "rtl/xbar_out_sched.sv",
      "rtl/xbar_in_accept.sv",
      "rtl/xbar_skid_ctrl.sv",
      "rtl/xbar_allocator.sv",
      "rtl/xbar_credit.sv",
      "rtl/xbar_flit_ctrl.sv",
      "rtl/xbar_core.sv",
      "model/xbar_ref_model.sv",
      "tb/xbar_bench_pkg.sv",
      "tb/xbar_core_tb.sv"
    ],
    "instance": "dut.u_tile0",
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/xbar_tile_func.sdc"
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
