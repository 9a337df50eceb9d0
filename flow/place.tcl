# Placement stage

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

read_db $layout_dir/2_floorplan.odb
read_constraints $::env(FUNC_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $platform_dir/setRC.tcl

# The chains follow the first placement, so they are stitched between the two.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
restitch_chains [ord::get_db_block]
write_stage 3_1_global_place

estimate_parasitics -placement
check_constraints

# repair and legal rows
set_max_fanout $max_fanout [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
source $flow_dir/scan_hops.tcl
scan_hops_direct
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints
set mode func
source $flow_dir/report.tcl
write_stage 3_place
write_verilog $layout_dir/3_place.v
