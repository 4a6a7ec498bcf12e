{
  "top": "src_carrier",
  "files": [
    "rtl/src_farrow_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_march.sv",
    "rtl/sram_64x256.sv",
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
    "rtl/src_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "src_carrier_tb",
    "files": [
      "tb/src_model_pkg.sv",
      "tb/src_carrier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/farrow_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=virus",
      "+test=workload",
      "+test=latency",
      "+test=jump",
      "+test=overflow",
      "+test=lag_peak",
      "+test=enable",
      "+test=reset",
      "+test=bist",
      "+test=random",
      "+test=farrow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/src_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/src_carrier/config.mk",
    "sdc": [
      "constraints/src_carrier.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
