# Layout settings of cepheus_rce, by stage

set design_name cepheus_rce
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set thread_count $::env(LAYOUT_THREADS)

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set macro_master fakeram_256x64
# the SRAM view with room at the pins, made from the kit's by flow/macro_view.py
set macro_lef $layout_dir/$macro_master.lef
set slow_lib_groups {
  AO_%s_SS_nldm_211120.lib.gz
  INVBUF_%s_SS_nldm_220122.lib.gz
  OA_%s_SS_nldm_211120.lib.gz
  SEQ_%s_SS_nldm_220123.lib
  SIMPLE_%s_SS_nldm_211120.lib.gz
}
set slow_lib_vts {RVT LVT SLVT}

# floorplan outline
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set target_utilization 0.46
set core_width 462.294
set core_height 92.610
set core_margin 1.080

# macro rows
set macro_length 42.000
set macro_depth 16.720
# Neighbouring macros stand 0.288 um apart (six M4 tracks): abutted, the end pin of one lies 24 nm from the
# next one's obstruction, where M4 needs 72 nm.
set macro_gap 0.288
set line_store_x 0.000
set coef_store_x [expr {4 * ($macro_length + $macro_gap)}]
set macro_channel_halo 1.080
set macro_north_orient R90
set macro_south_orient R270

# pins, in the order of the interface from north to south
set pin_layer M4
# The feedthrough and the ring cross the strip on M6, so their pins are on M6 too.
set upper_pin_layer M6
set upper_pin_groups {ft_in_* ft_out_* ring_in_* ring_out_*}
set west_pins {
  clk rst_n ring_clk ring_rst_n
  pix_valid pix_data pix_sol pix_eol pix_sof pix_eof
  ring_in_valid ring_in_data
  ft_in_valid ft_in_data
  scan_in scan_en scan_mode
}
set east_pins {
  out_valid out_last out_data out_ready
  ring_out_valid ring_out_data
  ft_out_valid ft_out_data
  scan_out
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_macro_halo 1.080

# power grid
set rail_width 0.018
set rail_pitch 0.540
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set m6_strap_offset 0.513
set macro_grid_halo 1.080

# The SoC grid crosses the strip with M7 straps every 1/22 of its length, and each
# crossing with one of our M6 straps of the same net is a supply point.
set supply_pin_layer M6
set supply_point_columns 22
set supply_point_size 1.0
set supply_voltage 0.63

# scan
set scan_chain_count 16
set scan_ring_chain 15
set scan_enable_port scan_en
# Eight loads a buffer: with sixteen, the upper levels of the tree spanned half the strip and their
# nets reached 395 ps of slew at SS after extraction, against the limit of 320 ps.
set scan_fanout 8
set scan_buffer_master BUFx4_ASAP7_75t_R
# buffer behind each reset port, as the constraints drive every port with BUFx4
set port_buffer_cell BUFx4_ASAP7_75t_R
set scan_no_chain_end {*meta*}
# A scan hop from a register on a bus keeps to the bus's layers, so it must reach its next flop
# within 6 um, well inside the 8.64 um under which the bus plan sets no layer rule. Stations are
# found by their groups; these sources of the upper-layer buses stand outside any station. A
# register whose loads span more than 20 um is held to the same reach.
set scan_bus_reach 6.0
set scan_bus_registers {
  u_regs.config_copy* u_pixel_in.frame_cfg* u_rate_ctrl.cfg* u_rate_ctrl.ladder_[bd]*
  u_coef_store.rd_data_* u_coder.current_* u_ring_node.ring_out_*
}
set scan_long_net 20.0
# SI pins beyond that reach on functional nets that are no bus keep their place on the net in the release
set scan_leg_buffer_functional 0
set scan_untangle_window 40
set reset_sync_flop_limit 4

# feedthrough stations, as shares of the core width, found by tracing from the pins
set feedthrough_ports {ft_in_data ft_in_valid}
set feedthrough_station_x {0.02 0.333 0.667 0.98}
set station_width 8.640
# rows kept free between a station column and the macro keep-outs, 10 rows
set station_pin_edge_gap 2.700

# stations of the lane bus, candidate ladder and candidate lengths, by register name
set named_stations {
  lane_station_0 {u_hlift.lane_*} 0.31
  lane_station_1 {u_coef_store.lane_*} 0.45
  lane_station_2 {lane_station*} 0.42
  ladder_station {u_estimator.base_ladder*} 0.55
  length_station {u_estimator.g_candidate*length_*} 0.62
}

# placement
set place_density 0.62
# width of the soft keep-out on either side of each station column's walls, none in the release
set station_wall_keepout 0.0
# setup repair once placed; the clock tree stage repairs again with the tree built
set place_setup_margin 0
set max_fanout 24
set min_routing_layer M2
set max_routing_layer M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC*}

# A speed grade's own settings (flow/grade_*.tcl, named by LAYOUT_GRADE_SETTINGS) come last and change only
# what they name. The release's layouts are built without them.
if {[info exists ::env(LAYOUT_GRADE_SETTINGS)] && $::env(LAYOUT_GRADE_SETTINGS) ne ""} {
  source $::env(LAYOUT_GRADE_SETTINGS)
}
