# Macro rows along the long edges, pin edges facing the channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# The macro pin pitch is a multiple of the M4 and M5 pitch, so one pin centred
# on a track of each puts all of them there. The shift is always into the core.
proc track_shift {value offset pitch direction} {
  set step [expr {($value - $offset) / $pitch}]
  if {$direction > 0} {
    set target [expr {$offset + ceil($step - 1e-6) * $pitch}]
  } else {
    set target [expr {$offset + floor($step + 1e-6) * $pitch}]
  }
  return [expr {$target - $value}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  stop_flow "expected 16 $macro_master instances, found [llength $macros]"
}

# Store 0 to 3 of each group go north from west to east, 4 to 7 south.
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {line_?(\d+)} $name -> index]} {
    set group_x $line_store_x
  } elseif {[regexp {coef_?(\d+)} $name -> index]} {
    set group_x $coef_store_x
  } else {
    stop_flow "macro $name belongs to neither the line store nor the coefficient store"
  }
  set x [expr {$core_llx + $group_x + ($index % 4) * ($macro_length + $macro_gap)}]
  if {$index < 4} {
    set y [expr {$core_ury - $macro_depth}]
    set orient $macro_north_orient
  } else {
    set y $core_lly
    set orient $macro_south_orient
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {$x + [track_shift $pin_x 0.012 0.048 1]}]
  set y [expr {$y + [track_shift $pin_y 0.012 0.048 [expr {$index < 4 ? -1 : 1}]]}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-5s at %8.3f %7.3f" $name $orient $x $y]
}

# keep-out on the pin edge only: the other edges abut the core edge or a neighbour
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_channel_halo * $dbu)}]
  if {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax]} {
    set keepout [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  } else {
    set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
  odb::dbBlockage_create $block {*}$keepout
}
