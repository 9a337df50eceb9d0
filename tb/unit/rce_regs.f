rtl/rce_pkg.sv
rtl/rce_sync.sv
rtl/rce_reset_sync.sv
rtl/rce_ring_node.sv
rtl/rce_regs.sv
tb/unit/rce_regs_tb.sv
