# Cepheus-RCE limits, from its specification: the 1.25 GHz speed grade with the third change, with the same outline, ports and budgets
kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# each SRAM counted at 2 mW for static IR drop
[power.macro_mw]
fakeram_256x64 = 2.0

# core clock: 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.027]

# register ring clock: 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# west edge: pixel input from the abutting front end
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# east edge: coded output and its ready
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# statistics feedthrough, both edges
[[timing.port]]
name = ["ft_in_*", "ft_out_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# register ring, both edges
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: one 32-row frame
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_frame_size_pct"
min = 98.0
max = 100.0

[[goal]]
figure = "bench_rate_loop_cycles"
max = 10

[[goal]]
figure = "bench_feedthrough_cycles"
max = 4

# outline, fixed at RTL freeze: 46% starting utilization of the frozen netlist
# core 462.294 x 92.610 um with a 1.080 um margin on every side
[[goal]]
figure = "die_area_um2"
min = 44015.3
max = 44017.3

[[goal]]
figure = "die_width_um"
min = 464.444
max = 464.464

[[goal]]
figure = "die_height_um"
min = 94.760
max = 94.780
