# Layout settings of the 1.25 GHz speed grade, read after flow/settings.tcl. Outline, macros, pins,
# stations, grid and scan stay the release's; only what follows the shorter period changes here.

# A soft keep-out of 10 sites outside each station wall (see flow/place.tcl).
set station_wall_keepout 0.54
