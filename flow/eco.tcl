# ECO stage on the routed database: timing and limits on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]

read_def $layout_dir/5_route.def
set block [ord::get_db_block]

# A DEF carries no supply rules, so they are given again for the cells that repair adds.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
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

# The DEF carries no net layers, so the bus nets get theirs again before repair reroutes any of them.
source $flow_dir/trace.tcl
source $flow_dir/bus_layers.tcl
source $platform_dir/setRC.tcl
layout_crosstalk_repair_off
tee -file $layout_dir/5_route.wiring.rpt {check_wiring}

# The detailed route can stop with a few nets open. They are timed as they stand here and
# routed again by the repair rounds below, whose own extraction refuses any open.
set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
layout_extract_tolerant $extract_options
write_spef $layout_dir/5_route.spef
read_spef $layout_dir/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each round repairs, routes the touched nets again and extracts, and a round that makes
# timing worse is taken back.
set eco_rounds 3
set hold_margin 5
layout_repair_routed $eco_rounds $hold_margin $extract_options \
  [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
check_placement -verbose
global_connect
check_supplies

extract_parasitics {*}$extract_options
write_spef $layout_dir/5_eco.spef
read_spef $layout_dir/5_eco.spef
check_constraints
set stage 5_eco
source $flow_dir/stage_report.tcl
write_stage 5_eco
layout_check_routes $layout_dir/5_eco.drc.rpt
