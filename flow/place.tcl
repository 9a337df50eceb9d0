# Placement stage

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

read_db $layout_dir/2_floorplan.odb
read_constraints $::env(FUNC_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $platform_dir/setRC.tcl

# station padding
# A station's registers pull towards their loads and stood packed against one wall of their column,
# two or three flip-flops wide, with the unit's logic packed against the other side: at the lengths
# station's east wall the local cell density reached 0.7 to 0.9, and global routing ran over there
# (thirty-second pass and trials of the thirty-third). Each station's registers get empty sites
# beside them, so that together they take about half their column and spread across it.
set station_fill 0.5
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  # A region of several rectangles counts the sites of all of them, and its narrowest for the width.
  set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set column_sites {}
  set region_sites 0
  foreach box [$region getBoundaries] {
    lappend column_sites [expr {[$box dx] / $site_dbu}]
    incr region_sites [expr {([$box dx] / $site_dbu) * ([$box dy] / $row_dbu)}]
  }
  set column_sites [tcl::mathfunc::min {*}$column_sites]
  set members [$group getInsts]
  set widths [lmap inst $members {expr {[[$inst getMaster] getWidth] / round($site_width * [$block getDbUnitsPerMicron])}}]
  set mean_width [expr {double([tcl::mathop::+ {*}$widths]) / [llength $widths]}]
  set padded [expr {min($column_sites / 2.0, $station_fill * $region_sites / [llength $members])}]
  set pad [expr {max(0, int(($padded - $mean_width) / 2.0))}]
  set_placement_padding -instances [get_cells [lmap inst $members {string map {[ \\[ ] \\]} [$inst getName]}]] \
    -left $pad -right $pad
  puts [format "station padding: %-16s %4d cells, %d sites a side" [$group getName] [llength $members] $pad]
}

# station walls
# The station's registers still stand in one file against the wall that faces their loads, and the
# unit's logic packs up to the other side of it. A soft keep-out beside each wall, which repair and
# legalization may still use, moves that logic back, so that M2 keeps room for the wires that cross
# the wall (the 1.25 GHz grade ran one gcell edge over at the lengths station's east wall).
if {$station_wall_keepout > 0} {
  set keepout [expr {round($station_wall_keepout * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach {left right} [list [expr {[$box xMin] - $keepout}] [$box xMin] [$box xMax] [expr {[$box xMax] + $keepout}]] {
        set left [expr {max($left, [$core xMin])}]
        set right [expr {min($right, [$core xMax])}]
        if {$right > $left} {
          [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]] setSoft
        }
      }
    }
  }
  puts [format "station walls: soft keep-outs of %.2f um" $station_wall_keepout]
}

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
