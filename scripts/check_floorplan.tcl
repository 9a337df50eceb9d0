# Floorplan and scan targets, held against the DEF in CHECK_DEF at CHECK_STAGE (floorplan, place or final)

source [file dirname [info script]]/check_common.tcl
read_check_def
set stage $::env(CHECK_STAGE)

# targets of the specification
# The outline was derived at 46% starting utilization and fixed at the RTL freeze (45.7% with the
# frozen netlist of 49,970 cells). Function added after the freeze keeps that outline, so from then
# on the floorplan stage holds the outline itself, and the utilization only to the placer's ceiling.
set starting_utilization 0.46
set frozen_core {462.294 92.610}
set utilization_ceiling 0.75
set chain_count 16
set ring_chain 15
set slvt_limit 35.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set flavors [dict create R 0 L 0 SL 0]
# Fill cells of a routed design are neither cells nor area in use.
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    # Well taps are all RVT and no logic, so the SLVT share leaves them out.
    if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  lassign $frozen_core frozen_width frozen_height
  set core_width [expr {[$core dx] / $dbu}]
  set core_height [expr {[$core dy] / $dbu}]
  set frozen [expr {abs($core_width - $frozen_width) < 0.0005 && abs($core_height - $frozen_height) < 0.0005}]
  result utilization [expr {$frozen && $utilization <= $utilization_ceiling}] [format \
    "%s at the floorplan, in the core %.3f x %.3f um (frozen at %.3f x %.3f um for %.0f%%), at most %.0f%%" \
    $detail $core_width $core_height $frozen_width $frozen_height [expr {100 * $starting_utilization}] \
    [expr {100 * $utilization_ceiling}]]
} else {
  result utilization [expr {$utilization <= $utilization_ceiling}] "$detail after placement, $fill_count fill cells apart, at most 75%"
}

set aspect [expr {[$die dx] / double([$die dy])}]
result outline [expr {abs($aspect - 5.0) <= 0.25}] [format "die %.3f x %.3f um, aspect %.2f" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]

# macros: count, rows, pin edge to the channel, flush, keep-outs, no overlap
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] $macro_master"
set wrong_side {}
set not_flush {}
set no_keepout {}
set misplaced {}
set cells_in_keepout 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $core_mid_y}]
  set pin_y_sum 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set pin_y_sum [expr {$pin_y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_y [expr {$pin_y_sum / $pin_count}]
  set channel_edge [expr {$north ? [$box yMin] : [$box yMax]}]
  if {abs($pin_y - $channel_edge) > 0.1 * $dbu || [$box getDX] != round($macro_length * $dbu)} {
    lappend wrong_side "$name ([$inst getOrient])"
  }
  set outer_gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$outer_gap < 0 || $outer_gap > 0.1 * $dbu} {
    lappend not_flush $name
  }
  set is_line [regexp {line} $name]
  set centre_x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx]}]
  if {($is_line && $centre_x > 0.5) || (!$is_line && ($centre_x < 0.3 || $centre_x > 0.8))} {
    lappend misplaced $name
  }

  # keep-out on the pin edge: a placement blockage, and no cell inside it
  set halo [expr {round($macro_channel_halo * $dbu)}]
  set keepout_y0 [expr {$north ? [$box yMin] - $halo : [$box yMax]}]
  set keepout_y1 [expr {$north ? [$box yMin] : [$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= $keepout_y0 && [$area yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend no_keepout $name
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > $keepout_y0 && [$cell yMin] < $keepout_y1} {
      incr cells_in_keepout
    }
  }
}
result macro_orientation [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? "pin edge away from the channel: $wrong_side" : "every pin edge faces the channel, 42.0 um east-west"}]
result macro_flush [expr {[llength $not_flush] == 0}] \
  [expr {[llength $not_flush] ? "not flush with the core edge: $not_flush" : "every macro flush with its long core edge"}]
result macro_groups [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "out of their part of the strip: $misplaced" : "line store west, coefficient store in the middle"}]
result macro_keepout [expr {[llength $no_keepout] == 0 && $cells_in_keepout == 0}] \
  "[llength $no_keepout] macros without a blockage on the pin edge, $cells_in_keepout cells inside keep-outs"

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# pins: short edges only, horizontal layers, interface order from north to south
proc pin_order {block groups} {
  set expected {}
  foreach group $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $group} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $group} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend expected [lindex $bit 1]
    }
  }
  return $expected
}

set edge_pins [dict create west {} east {}]
set long_edge {}
set bad_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[[$pin_box getTechLayer] getDirection] ne "HORIZONTAL" || [lsearch {M1 M2 M3 M4 M5 M6 M7} $layer] < 0} {
        lappend bad_layer "[$bterm getName] ($layer)"
      }
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      if {[$pin_box xMin] == [$die xMin]} {
        dict lappend edge_pins west [list $y [$bterm getName]]
      } elseif {[$pin_box xMax] == [$die xMax]} {
        dict lappend edge_pins east [list $y [$bterm getName]]
      } else {
        lappend long_edge [$bterm getName]
      }
    }
  }
}
result pin_sides [expr {[llength $long_edge] == 0}] \
  "[llength [dict get $edge_pins west]] west, [llength [dict get $edge_pins east]] east, [llength $long_edge] elsewhere [lrange $long_edge 0 4]"
result pin_layers [expr {[llength $bad_layer] == 0}] \
  [expr {[llength $bad_layer] ? "not on a horizontal layer up to M7: [lrange $bad_layer 0 4]" : "horizontal layers up to M7"}]
# The order is the interface's, kept here apart from the flow settings that place the pins.
set interface_order {
  west {clk rst_n ring_clk ring_rst_n pix_valid pix_data pix_sol pix_eol pix_sof pix_eof
        ring_in_valid ring_in_data ft_in_valid ft_in_data scan_in scan_en scan_mode}
  east {out_valid out_last out_data out_ready ring_out_valid ring_out_data ft_out_valid ft_out_data scan_out}
}
foreach {edge groups} $interface_order {
  set placed {}
  foreach pin [lsort -real -decreasing -index 0 [dict get $edge_pins $edge]] {
    lappend placed [lindex $pin 1]
  }
  set expected [pin_order $block $groups]
  set first_difference -1
  for {set i 0} {$i < max([llength $placed], [llength $expected])} {incr i} {
    if {[lindex $placed $i] ne [lindex $expected $i]} {
      set first_difference $i
      break
    }
  }
  result pin_order_$edge [expr {$first_difference < 0}] [expr {$first_difference < 0 ? \
    "[llength $placed] pins in interface order" : \
    "position $first_difference holds '[lindex $placed $first_difference]', expected '[lindex $expected $first_difference]'"}]
}

# routing layers of the flow
set layer_numbers [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7]
result routing_layers [expr {[dict exists $layer_numbers $min_routing_layer] && [dict exists $layer_numbers $max_routing_layer]}] \
  "signals from $min_routing_layer to $max_routing_layer, pins on $pin_layer and $upper_pin_layer"

# scan chains, once they are stitched; repair may have put buffers or inverters into them
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 4096} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_register $inst] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $nets
}

proc nets_ports {net} {
  set names {}
  foreach each [buffered_nets $net] {
    foreach bterm [$each getBTerms] {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc scan_successor {net} {
  foreach each [buffered_nets $net] {
    foreach iterm [$each getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [is_register [$iterm getInst]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set on_chain [dict create]
  set lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks [dict create]
    set length 0
    set ended 0
    while {$length <= [llength [$block getInsts]]} {
      if {[lsearch -exact [nets_ports $net] "scan_out\[$chain\]"] >= 0} {
        set ended 1
        break
      }
      set next [scan_successor $net]
      if {$next eq ""} {
        break
      }
      dict set clocks [clock_source [$next findITerm CLK]] 1
      set last_flop [$next getName]
      dict set on_chain [$next getName] $chain
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set expected_clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    foreach pattern $scan_no_chain_end {
      if {$length > 0 && [string match $pattern $last_flop]} {
        lappend chain_faults "chain $chain ends on $last_flop"
      }
    }
    if {!$ended} {
      lappend chain_faults "chain $chain breaks after $length flops"
    } elseif {[dict keys $clocks] ne [list $expected_clock]} {
      lappend chain_faults "chain $chain has clocks [dict keys $clocks]"
    }
    lappend lengths $length
  }
  set off_chain 0
  foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $on_chain [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      incr off_chain
    }
  }
  set core_lengths [lrange $lengths 0 [expr {$chain_count - 2}]]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  result scan_chains [expr {[llength $chain_faults] == 0 && $off_chain == 0}] \
    "lengths $lengths, $off_chain scan flops off every chain [lrange $chain_faults 0 3]"
  result scan_balance [expr {$spread <= 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 2}] \
    "clk chains differ by $spread flops at most"
}

# SLVT share of the logic cells
set cell_count [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
set slvt_share [expr {$cell_count ? 100.0 * [dict get $flavors SL] / $cell_count : 0.0}]
result slvt_share [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] [format "%.1f%% of %d logic cells (taps, fill and decap apart), at most %.0f%%" $slvt_share $cell_count $slvt_limit]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
