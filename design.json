{
  "top": "gemshorn_src",
  "files": [
    "rtl/src_farrow_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gs_gated_reg.sv",
    "rtl/mbist_march.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/src_ingress.sv",
    "rtl/src_history.sv",
    "rtl/src_refill.sv",
    "rtl/src_window.sv",
    "rtl/src_phase.sv",
    "rtl/src_issue.sv",
    "rtl/src_loop_filter.sv",
    "rtl/src_farrow_branch.sv",
    "rtl/src_horner_step.sv",
    "rtl/src_farrow_lane.sv",
    "rtl/src_egress.sv",
    "rtl/src_carrier.sv",
    "rtl/gs_apb_bridge.sv",
    "rtl/gs_regfile.sv",
    "rtl/gs_bist_ctrl.sv",
    "rtl/gs_valid_delay.sv",
    "rtl/gs_align_stream.sv",
    "rtl/gs_align.sv",
    "rtl/gemshorn_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemshorn_src_tb",
    "files": [
      "tb/src_model_pkg.sv",
      "tb/gs_model_pkg.sv",
      "tb/gemshorn_src_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=virus",
      "+test=workload",
      "+test=latency",
      "+test=align",
      "+test=settings",
      "+test=bist",
      "+test=bist_fault",
      "+test=jump",
      "+test=jump_edges",
      "+test=flags",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "src_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemshorn_src/config.mk",
    "sdc": [
      "constraints/gemshorn_src.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
