# Layout settings of the 1.25 GHz speed grade, read after flow/settings.tcl. Outline, macros, pins,
# stations, grid and scan stay the release's; only what follows the shorter period changes here.

# A soft keep-out of 10 sites outside each station wall (see flow/place.tcl).
set station_wall_keepout 0.54

# An SI pin farther than the scan reach from its flip-flop on a functional net gets a buffer of its own
# (see flow/scan_legs.tcl).
set scan_leg_buffer_functional 1
