rtl/src_farrow_pkg.sv
rtl/clock_gate.sv
rtl/mbist_march.sv
rtl/sram_64x256.sv
rtl/src_ingress.sv
rtl/src_history.sv
rtl/src_refill.sv
rtl/src_window.sv
rtl/src_phase.sv
rtl/src_issue.sv
rtl/src_loop_filter.sv
rtl/src_farrow_branch.sv
rtl/src_horner_step.sv
rtl/src_farrow_lane.sv
rtl/src_egress.sv
rtl/src_carrier.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/src_model_pkg.sv
tb/src_carrier_tb.sv
