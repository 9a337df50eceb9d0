# Global and detailed routing stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]

read_db $layout_dir/4_cts.odb
read_constraints $::env(FUNC_SDC)
define_scenes

# The fast Liberty's XOR and XNOR cells have arcs that the slow ones lack, which warns once at the
# first timing update. That update comes first, so the constraints against the tree read cleanly.
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
add_shift_mode
set_dont_use $dont_use_cells
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
layout_crosstalk_repair_off

source $flow_dir/trace.tcl
source $flow_dir/bus_layers.tcl

# global route
# M2 and M3 carry the pin access of every cell in the channel, so they keep more room back than
# the layers above. Judged on the congestion report of each run. M4 to M7 keep back 15%: at 20%,
# 15% and 12% (twentieth to twenty-seventh passes) the router ended with none to three edges one
# track over their adjusted capacity, each with free tracks, and 15% gave the best setup slack.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -congestion_report_file $layout_dir/5_1_congestion.rpt -congestion_iterations 100 -verbose
write_stage 5_1_global_route

# repair on global routes
set setup_margin 5
set hold_margin 8
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# Slews estimated on global routes came out up to 20% lower than after extraction, where a few
# nets then broke the 320 ps limit, so the repair aims 25% under it.
set design_slew_margin 25
repair_design -slew_margin $design_slew_margin
repair_timing -setup -setup_margin $setup_margin
source $flow_dir/scan_hops.tcl
scan_hops_direct
repair_timing -hold -hold_margin $hold_margin
source $flow_dir/scan_legs.tcl
scan_legs_split
scan_legs_pull
detailed_placement
check_placement -verbose
# Nets that the repair split with slew buffers come out without their bus's layers, so the
# layers are given again before those nets are routed.
source $flow_dir/bus_layers.tcl
global_route -end_incremental -congestion_report_file $layout_dir/5_2_congestion.rpt
global_connect
check_supplies

estimate_parasitics -global_routing
check_constraints
set stage 5_2_global_route
source $flow_dir/stage_report.tcl
write_stage 5_2_global_route

# detailed route
# The SoC's grid owns M8 and up, so signals stay on M7 and below.
layout_detailed_route [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $layout_dir/5_route.drc.rpt -verbose 1]
check_antennas -report_file $layout_dir/5_route.antenna.rpt
write_stage 5_route
