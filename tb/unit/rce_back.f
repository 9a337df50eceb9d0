rtl/rce_pkg.sv
rtl/rce_clock_gate.sv
rtl/rce_sram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/rce_quant.sv
rtl/rce_rice_state.sv
rtl/rce_coef_store.sv
rtl/rce_packer.sv
rtl/rce_coder.sv
tb/unit/rce_back_tb.sv
