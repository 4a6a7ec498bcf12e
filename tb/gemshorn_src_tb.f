rtl/src_farrow_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/gs_gated_reg.sv
rtl/mbist_march.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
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
rtl/gs_apb_bridge.sv
rtl/gs_regfile.sv
rtl/gs_bist_ctrl.sv
rtl/gs_valid_delay.sv
rtl/gs_align_stream.sv
rtl/gs_align.sv
rtl/gemshorn_src.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tb/src_model_pkg.sv
tb/gs_model_pkg.sv
tb/gemshorn_src_tb.sv
