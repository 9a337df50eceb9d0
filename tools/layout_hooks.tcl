# Steps of the layout flow that use the router's own commands

# Crosstalk cures buffer nets that no limit asks for
proc layout_crosstalk_repair_off {} {
  set_signoff_parts -noise_cures 0
}

proc layout_repair_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}

proc layout_route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc layout_repair_routed {rounds hold_margin extract_args route_args} {
  lappend route_args -droute_time_limit $::env(ROUTE_TIME_LIMIT)
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
}

proc layout_clock_tree_synthesis {options max_skew max_slew} {
  clock_tree_synthesis {*}$options -max_skew $max_skew -max_slew $max_slew
}

# Detailed routing stops at the stage's time limit rather than running on
proc layout_detailed_route {options} {
  detailed_route {*}$options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}

proc layout_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Extraction that reports, rather than stops at, a net with a broken connection
proc layout_extract_tolerant {options} {
  extract_parasitics {*}$options -allow_connection_faults
}
