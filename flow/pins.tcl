# Pins on the short edges only, in interface order from north to south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The pins stand in the channel between the two macro rows.
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set channel_bottom [expr {$channel_bottom / double($dbu) + 2.0}]
set channel_top [expr {$channel_top / double($dbu) - 2.0}]

# ports of a group by query, bus bits from the highest down
proc group_ports {block group} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $group} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    stop_flow "no port for pin group $group"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc place_edge {block groups edge x} {
  global channel_bottom channel_top pin_layer upper_pin_layer upper_pin_groups
  set names {}
  set layers {}
  foreach group $groups {
    set layer $pin_layer
    foreach pattern $upper_pin_groups {
      if {[string match $pattern $group]} {
        set layer $upper_pin_layer
      }
    }
    foreach name [group_ports $block $group] {
      lappend names $name
      lappend layers $layer
    }
  }
  set step [expr {($channel_top - $channel_bottom) / ([llength $names] - 1)}]
  set y $channel_top
  foreach name $names layer $layers {
    if {$layer eq "M6"} {
      set track_y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
      set size {0.240 0.032}
    } else {
      set track_y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $track_y] -pin_size $size -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  puts "pins: [llength $names] on the $edge edge from $channel_top down to $channel_bottom um"
  return [llength $names]
}

set west_count [place_edge $block $west_pins west [expr {[$die xMin] / double($dbu)}]]
set east_count [place_edge $block $east_pins east [expr {[$die xMax] / double($dbu)}]]
if {$west_count + $east_count != [llength [$block getBTerms]]} {
  stop_flow "[expr {[llength [$block getBTerms]] - $west_count - $east_count}] ports have no place in the pin order"
}
