rtl/rce_pkg.sv
rtl/rce_sync.sv
rtl/rce_reset_sync.sv
rtl/rce_clock_gate.sv
rtl/rce_sram_256x64.sv
rtl/rce_quant.sv
rtl/rce_rice_state.sv
rtl/rce_scale.sv
rtl/rce_pixel_in.sv
rtl/rce_vlift.sv
rtl/rce_hlift_level.sv
rtl/rce_hlift.sv
rtl/rce_estimator.sv
rtl/rce_rate_ctrl.sv
rtl/rce_coef_store.sv
rtl/rce_packer.sv
rtl/rce_coder.sv
rtl/rce_feedthrough.sv
rtl/rce_ring_node.sv
rtl/rce_regs.sv
rtl/cepheus_rce.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/unit/rce_top_reset_tb.sv
