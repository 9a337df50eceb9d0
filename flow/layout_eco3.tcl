# Layout settings of the repaired layouts (1.125 GHz and the 1.25 GHz grade), read after flow/settings.tcl.
# Outline, macros, pins, stations and scan stay the release's.

# A soft keep-out of 10 sites outside each station wall (see flow/place.tcl).
set station_wall_keepout 0.54

# An SI pin farther than the scan reach from its flip-flop on a functional net gets a buffer of its own
# (see flow/scan_legs.tcl).
set scan_leg_buffer_functional 1

# The SoC's grid comes down from M8. Each of the 22 supply columns holds a VDD and a VSS strap on M7,
# which are the block's supply pins. A column pitch of 328 M7 tracks spans the core's length evenly.
set supply_pin_layer M7
set m7_strap_width 0.288
set m7_strap_spacing 0.096
set m7_strap_pitch 20.992
set m7_strap_offset 10.395
# The SoC's M8 straps of each net cross a column at least every 10.8 um, every second M6 strap of that
# net, and each such crossing is a supply point.
set supply_point_stride 2
# The kit's DRC deck wants 45 nm between V6 cuts, which the tightest array breaks.
set m6_m7_cut_pitch 0.096

# The core reset has a third synchronizer, on ring_clk for the status copy, so six flip-flops reset
# asynchronously.
set reset_sync_flop_limit 6
