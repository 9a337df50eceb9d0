# Floorplan stage

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

read_verilog $::env(NETLIST)
link_design $design_name
read_constraints $::env(FUNC_SDC)

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/stations.tcl

# Macros stand flush with the core edge, so no row under 14 um is left beside them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_macro_halo -halo_width_y $tap_macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/floorplan_checks.tcl
write_stage 2_floorplan
