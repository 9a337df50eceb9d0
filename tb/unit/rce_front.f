../../rtl/rce_pkg.sv
../models/fakeram_256x64.sv
../models/ICGx1_ASAP7_75t_R.sv
../../rtl/rce_sram_256x64.sv
../../rtl/rce_clock_gate.sv
../../rtl/rce_pixel_in.sv
../../rtl/rce_vlift.sv
../../rtl/rce_hlift_level.sv
../../rtl/rce_hlift.sv
rce_front_ref.sv
rce_pixel_in_tb.sv
rce_hlift_tb.sv
