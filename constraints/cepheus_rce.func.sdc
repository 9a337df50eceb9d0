# Cepheus-RCE, functional mode (ps, fF)

# clocks
# The core clock's period in ps: 888 (1.125 GHz) for the release, or a speed grade's, which its build and its
# sign-off give as CORE_PERIOD_PS (800 for the 1.25 GHz grade). The bounds below that follow the period read
# it from here; the port budgets and the ring clock are absolute and stay as they are.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 888}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan held off
# Scan is off in functional mode. Holding both pins at 0 keeps the shift muxes, the clock gates' test
# enable and the reset synchronizers' bypass out of the functional timing.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get 10% either way and its setup 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pixel input
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sol pix_eol pix_sof pix_eof}]
set_input_delay {*}$core -max 360 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs

# coded output and its ready
set coded_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -max 400 $coded_outputs
set_output_delay {*}$core -min 0 $coded_outputs
set_input_delay {*}$core -max 400 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# statistics feedthrough
set feedthrough_inputs [get_ports {ft_in_valid ft_in_data[*]}]
set feedthrough_outputs [get_ports {ft_out_valid ft_out_data[*]}]
set_input_delay {*}$core -max 440 $feedthrough_inputs
set_input_delay {*}$core -min 0 $feedthrough_inputs
set_output_delay {*}$core -max 440 $feedthrough_outputs
set_output_delay {*}$core -min 0 $feedthrough_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# The tester drives and reads the chains only in shift mode, so in functional mode the chain ends are
# static and have no clock. A bound of one period stands in for a budget, without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously at their synchronizers, so they have no clock. The bound
# of one receiving period keeps the assertion inside a cycle, and hold has no meaning for an unclocked pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# settings and status handshakes
# The ring side changes its holding registers only while request and acknowledge are both low, and the core
# copies them only after the synchronized request rises, two clk cycles later (the status path runs the same way
# back). The held words and the request therefore need no single-cycle timing. Each is bounded by one period of
# the receiving clock, so that it settles before the synchronizer releases it, and hold is meaningless between
# asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
