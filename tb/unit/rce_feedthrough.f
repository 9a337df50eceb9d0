rtl/rce_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/rce_feedthrough.sv
tb/unit/rce_feedthrough_tb.sv
