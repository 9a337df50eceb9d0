# Floorplan checks: macros legal, supplies connected, grid whole

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros inside the core and apart
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop_flow "macro [$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      stop_flow "macro [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

check_supplies

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: core %.3f x %.3f um, %d cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_count $cell_area $macro_area $utilization]

# SoC supply points on the supply pins' straps
# $net_name: net, $layer: layer; each strap as {x0 y0 x1 y1} in database units
proc supply_straps {block net_name layer} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $straps
}

set points [open $layout_dir/supply_points.toml w]
foreach net_name {VDD VSS} {
  set rows_m6 [supply_straps $block $net_name M6]
  set columns {}
  if {$supply_pin_layer eq "M6"} {
    # the SoC's M7 straps, in columns along the strip
    for {set column 0} {$column < $supply_point_columns} {incr column} {
      lappend columns [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $supply_point_columns)}]
    }
    set stride 1
  } else {
    # our M7 straps, each crossed by the SoC's M8 straps
    foreach strap [supply_straps $block $net_name M7] {
      lassign $strap x0 y0 x1 y1
      dict set column_set [expr {($x0 + $x1) / 2}] 1
    }
    set columns [lsort -integer [dict keys $column_set]]
    unset column_set
    if {[llength $columns] != $supply_point_columns} {
      stop_flow "[llength $columns] M7 straps of $net_name, against $supply_point_columns supply columns"
    }
    set stride $supply_point_stride
  }
  set sources {}
  set csv [open $layout_dir/supply_points.$net_name.csv w]
  foreach x $columns {
    set rows [dict create]
    foreach strap $rows_m6 {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1} {
        dict set rows [expr {($y0 + $y1) / 2}] 1
      }
    }
    if {[dict size $rows] == 0} {
      stop_flow "no M6 strap of $net_name at x [expr {$x / double($dbu)}] um"
    }
    set index 0
    foreach y [lsort -integer [dict keys $rows]] {
      if {$index % $stride == 0} {
        set point_x [expr {$x / double($dbu)}]
        set point_y [expr {$y / double($dbu)}]
        lappend sources [format {["%s", %.3f, %.3f]} $supply_pin_layer $point_x $point_y]
        puts $csv [format "%.3f, %.3f, %.3f, %.3f" $point_x $point_y $supply_point_size \
          [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
      }
      incr index
    }
  }
  close $csv
  puts $points "sources.$net_name = \[\n  [join $sources ",\n  "],\n\]"
  puts "supply points: [llength $sources] on $net_name"
}
close $points
