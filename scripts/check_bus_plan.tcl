# Bus plan held against the DEF in CHECK_DEF at CHECK_STAGE (place or route)

source [file dirname [info script]]/check_common.tcl
set skipped 0

# The rules come from the bus plan's own tables (BUS_PLAN_DOC names another copy of the document).
# A table, row or cell that cannot be read stops the check before any item.
proc table_fault {message} {
  global passed failed skipped
  result bus_plan_table 0 $message
  puts "check_bus_plan: $passed passed, $failed failed, $skipped skipped"
  exit 1
}

set bus_plan_tables_only 1
source $flow_dir/bus_layers.tcl
set plan_file [file normalize $flow_dir/../doc/bus_plan.rst]
if {[info exists ::env(BUS_PLAN_DOC)] && $::env(BUS_PLAN_DOC) ne ""} {
  set plan_file [file normalize $::env(BUS_PLAN_DOC)]
}
if {[catch {read_plan_tables $plan_file} plan_tables]} {
  table_fault $plan_tables
}

# buses that the check knows how to follow, each of which needs its row
set buses {feedthrough lane_l lane_h candidate_lengths candidate_ladder store_read ring configuration scan_chains}
if {[catch {plan_layer_ranges $plan_tables} plan_ranges]} {
  table_fault $plan_ranges
}
foreach bus $buses {
  if {![dict exists $plan_ranges $bus]} {
    table_fault "the long-bus table has no row for $bus"
  }
}
foreach bus [dict keys $plan_ranges] {
  if {$bus ni $buses} {
    table_fault "the long-bus table has a row for $bus, which the check has no rules for"
  }
}

# stations: register count and place of each
set station_registers [dict create]
set station_places [dict create]
if {[catch {plan_rows $plan_tables Stations {station bus registers place}} station_rows]} {
  table_fault $station_rows
}
foreach row $station_rows {
  set name [dict get $row station]
  if {![regexp {^[a-z][a-z0-9_]*$} $name] || [dict exists $station_registers $name]} {
    table_fault "the station table names a station '$name' that is not a name or comes twice"
  }
  if {[catch {plan_bus_names [dict get $row bus]} names]} {
    table_fault $names
  }
  foreach bus $names {
    if {![dict exists $plan_ranges $bus]} {
      table_fault "station $name is on $bus, which has no row in the long-bus table"
    }
  }
  if {![regexp {^[1-9][0-9]*$} [dict get $row registers]]} {
    table_fault "station $name has '[dict get $row registers]' registers, not a whole number"
  }
  if {![regexp {^(0|1)?\.[0-9]+$} [dict get $row place]] || [dict get $row place] > 1.0} {
    table_fault "station $name is placed at '[dict get $row place]', not a share of the length such as 0.42"
  }
  dict set station_registers $name [dict get $row registers]
  dict set station_places $name [dict get $row place]
}
set feedthrough_count 4
for {set index 0} {$index < $feedthrough_count} {incr index} {
  if {![dict exists $station_places feedthrough_$index]} {
    table_fault "the station table has no row for feedthrough_$index"
  }
}
if {[llength $feedthrough_station_x] != $feedthrough_count} {
  table_fault "the layout settings place [llength $feedthrough_station_x] feedthrough stations, the plan $feedthrough_count"
}
set named {}
foreach {name pattern share} $named_stations {
  lappend named $name
}
foreach name [dict keys $station_places] {
  if {![regexp {^feedthrough_[0-9]+$} $name] && $name ni $named} {
    table_fault "station $name of the plan is not among the stations of the layout settings"
  }
}
foreach name $named {
  if {![dict exists $station_places $name]} {
    table_fault "the station table has no row for $name, which the layout settings place"
  }
}

# limits: a number with the unit asked for, or a fraction
if {[catch {plan_rows $plan_tables "Check limits" {limit value}} limit_rows]} {
  table_fault $limit_rows
}
set plan_limits [dict create]
foreach row $limit_rows {
  dict set plan_limits [dict get $row limit] [dict get $row value]
}
proc plan_limit {name unit} {
  global plan_limits
  if {![dict exists $plan_limits $name]} {
    table_fault "the limit table has no row for the $name"
  }
  set value [dict get $plan_limits $name]
  if {$unit eq "fraction"} {
    if {![regexp {^([1-9][0-9]*)/([1-9][0-9]*)$} $value -> numerator denominator] || $numerator >= $denominator} {
      table_fault "the $name limit reads '$value', not a fraction such as 1/3"
    }
    return [list $numerator $denominator]
  }
  if {![regexp {^([0-9]+(\.[0-9]+)?) ?(%|um)$} $value -> number - found] || $found ne $unit} {
    table_fault "the $name limit reads '$value', not a number in $unit"
  }
  return [expr {$unit eq "%" ? $number / 100.0 : double($number)}]
}
set place_tolerance [plan_limit "station place" %]
set short_run [plan_limit "short run" um]
set share_limit [plan_limit "share on plan" %]
set station_margin [plan_limit "span margin" um]
set unit_span [plan_limit "unit span" fraction]
if {abs($short_run - $station_width) > 1e-6} {
  table_fault "the short run of the plan is $short_run um, but a station column of the layout settings is $station_width um"
}
puts "check_bus_plan: rules from $plan_file, [dict size $plan_ranges] buses, [dict size $station_places] stations"

read_check_def
set stage $::env(CHECK_STAGE)

# run layers (horizontal) and drop layers (M5 and M7) of each range
set upper_vertical_layers {M5 M7}
set tech [[ord::get_db] getTech]
set plan_layers [dict create]
set plan_drops [dict create]
dict for {bus range} $plan_ranges {
  regexp {^M([1-9])-M([1-9])$} $range -> low high
  set runs {}
  set drops {}
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findLayer M$level]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      table_fault "the range $range of $bus holds M$level, which is no routing layer of the technology"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend runs M$level
    } elseif {"M$level" in $upper_vertical_layers} {
      lappend drops M$level
    }
  }
  if {![llength $runs]} {
    table_fault "the range $range of $bus holds no horizontal layer for its runs"
  }
  dict set plan_layers $bus $runs
  dict set plan_drops $bus $drops
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Where a station stands: mean centre as a share of the core width, and its spread in um
proc station_place {insts} {
  global core dbu
  set sum 0.0
  set low 1e12
  set high -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum [expr {$sum + $x}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  set mean [expr {$sum / [llength $insts]}]
  return [list [expr {($mean - [$core xMin]) / [$core dx]}] [expr {($high - $low) / $dbu}]]
}

proc hold_station {name insts width planned} {
  global station_width place_tolerance
  if {[llength $insts] != $width} {
    result $name 0 "[llength $insts] registers, the plan has $width"
    return
  }
  lassign [station_place $insts] share spread
  result $name [expr {abs($share - $planned) <= $place_tolerance && $spread <= $station_width + 1.0}] \
    [format "%d registers at %.3f of the length (plan %.3f), %.1f um wide" $width $share $planned $spread]
}

# feedthrough: four stations, four cycles
set stages [register_stages $block $feedthrough_ports $feedthrough_count]
foreach registers $stages setting $feedthrough_station_x index {0 1 2 3} {
  set planned [dict get $station_places feedthrough_$index]
  if {abs($setting - $planned) > $place_tolerance} {
    result feedthrough_$index 0 "flow setting $setting is off the plan's $planned"
    continue
  }
  hold_station feedthrough_$index $registers [dict get $station_registers feedthrough_$index] $setting
}
set last_stage [lindex $stages end]
set direct 0
foreach bterm [$block getBTerms] {
  if {![string match ft_out_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_register $driver]} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [llength [[$driver getMaster] getMTerms]] > 4} {
      set driver ""
      break
    }
    set net $input
  }
  if {$driver ne "" && [lsearch -exact $last_stage $driver] >= 0} {
    incr direct
  }
}
set output_bits [dict get $station_registers feedthrough_3]
result feedthrough_latency [expr {$direct == $output_bits}] \
  "$direct of $output_bits output bits come from the fourth station through buffers only"

# named stations: lane bus, candidate ladder and candidate lengths, found by the settings' patterns
foreach {name pattern setting} $named_stations {
  set planned [dict get $station_places $name]
  if {abs($setting - $planned) > $place_tolerance} {
    result $name 0 "flow setting $setting is off the plan's $planned"
    continue
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  hold_station $name $members [dict get $station_registers $name] $setting
}

# layers and spans need the routed design
if {$stage ne "route"} {
  foreach bus $buses {
    if {$stage eq "place"} {
      puts "SKIP ${bus}_layers: layers are held once the design is routed"
      incr skipped
    } else {
      result ${bus}_layers 0 "CHECK_STAGE is '$stage', not place or route"
    }
  }
  puts "check_bus_plan: $passed passed, $failed failed, $skipped skipped"
  exit [expr {$failed > 0}]
}

proc lookup {values key fallback} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $fallback
}

# Rules of the routed design
# A run no longer than a station column is pin access or a jog and is not held to the layers.
set run_limit $short_run
lassign $unit_span numerator denominator
set strip_third [expr {[$core dx] / $dbu * $numerator / double($denominator)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the channel between the macro rows, as drawn
set channel_bottom [$core yMin]
set channel_top [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $macro_boxes {
  lassign $box left bottom right top
  if {$top < $core_middle} {
    set channel_bottom [expr {max($channel_bottom, $top)}]
  } elseif {$bottom > $core_middle} {
    set channel_top [expr {min($channel_top, $bottom)}]
  }
}
set channel_height [expr {($channel_top - $channel_bottom) / $dbu}]

# wire reading
set wire_steps [dict create \
  $odb::dbWireDecoder_PATH path \
  $odb::dbWireDecoder_POINT point \
  $odb::dbWireDecoder_VIA via \
  $odb::dbWireDecoder_TECH_VIA via \
  $odb::dbWireDecoder_RECT patch \
  $odb::dbWireDecoder_ITERM pin \
  $odb::dbWireDecoder_BTERM pin \
  $odb::dbWireDecoder_RULE rule \
  $odb::dbWireDecoder_END_DECODE end]
set decoder [odb::dbWireDecoder]
set wire_cache [dict create]

# A net's wire as runs {layer x1 y1 x2 y2} and vias {layer layer x y}. An empty result means that the
# net has no wire or that its wire holds a step (junction, short, virtual wire) that is not read here.
proc net_wire {net} {
  global wire_steps decoder wire_cache
  set name [$net getName]
  if {[dict exists $wire_cache $name]} {
    return [dict get $wire_cache $name]
  }
  set result ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set runs {}
    set vias {}
    set layer ""
    set last {}
    set readable 1
    while {$readable} {
      set op [$decoder next]
      if {![dict exists $wire_steps $op]} {
        set readable 0
        break
      }
      set step [dict get $wire_steps $op]
      if {$step eq "end"} {
        break
      } elseif {$step eq "path"} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$step eq "point"} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $point ne $last} {
          lappend runs [list $layer {*}$last {*}$point]
        }
        set last $point
      } elseif {$step eq "via"} {
        if {![llength $last]} {
          set readable 0
          break
        }
        set other [[$decoder getLayer] getName]
        lappend vias [list $layer $other {*}$last]
        set layer $other
      }
    }
    if {$readable && [llength $runs]} {
      set result [list $runs $vias]
    }
  }
  dict set wire_cache $name $result
  return $result
}

proc over_macro {x1 x2 y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$y >= $bottom && $y <= $top && max($x1, $x2) > $left && min($x1, $x2) < $right} {
      return 1
    }
  }
  return 0
}

# Figures of runs against a bus's layers: east-west length in long runs, of which on the bus's
# layers, by layer; the longest north-south run on a drop layer and on another upper layer; x extent
proc measure {runs layers drop_layers} {
  global dbu run_limit upper_vertical_layers
  set long 0.0
  set planned 0.0
  set by_layer [dict create]
  set drop {0.0 -}
  set stray {0.0 -}
  set low 1e12
  set high -1e12
  foreach run $runs {
    lassign $run layer x1 y1 x2 y2
    set low [expr {min($low, $x1, $x2)}]
    set high [expr {max($high, $x1, $x2)}]
    set dx [expr {abs($x2 - $x1) / $dbu}]
    set dy [expr {abs($y2 - $y1) / $dbu}]
    if {$dx >= $dy} {
      if {$dx <= $run_limit} {
        continue
      }
      set long [expr {$long + $dx}]
      dict set by_layer $layer [expr {[lookup $by_layer $layer 0.0] + $dx}]
      if {$layer in $layers && ($layer ne "M4" || ![over_macro $x1 $x2 $y1])} {
        set planned [expr {$planned + $dx}]
      }
    } elseif {$layer in $upper_vertical_layers} {
      if {$layer in $drop_layers} {
        if {$dy > [lindex $drop 0]} {
          set drop [list $dy $layer]
        }
      } elseif {$dy > [lindex $stray 0]} {
        set stray [list $dy $layer]
      }
    }
  }
  return [dict create long $long planned $planned layers $by_layer drop $drop stray $stray \
    extent [expr {$high > $low ? ($high - $low) / $dbu : 0.0}]]
}

# Nodes of a routed tree that lie on a pin: on M1 or M2 for a cell pin, on any layer for a port
proc pin_nodes {adjacent term} {
  set box [$term getBBox]
  set cell_pin [string match *dbITerm* $term]
  set nodes {}
  foreach key [dict keys $adjacent] {
    lassign $key layer x y
    if {$cell_pin && $layer ni {M1 M2}} {
      continue
    }
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend nodes $key
    }
  }
  return $nodes
}

# The runs of a routed tree on its way from one pin to another, each cut to the part on the way.
# Runs are split wherever another run or a via meets them. Empty when the pins are not joined.
proc path_runs {wire from to} {
  lassign $wire runs vias
  set points [dict create]
  foreach run $runs {
    lassign $run layer x1 y1 x2 y2
    dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
  }
  foreach via $vias {
    lassign $via lower upper x y
    dict lappend points $lower [list $x $y]
    dict lappend points $upper [list $x $y]
  }
  dict for {layer list} $points {
    dict set points $layer [lsort -unique $list]
  }

  set adjacent [dict create]
  set index 0
  foreach run $runs {
    lassign $run layer x1 y1 x2 y2
    set along {}
    foreach point [dict get $points $layer] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend along [list [expr {$x + $y}] "$layer $x $y"]
      }
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $along] {
      set key [lindex $entry 1]
      if {$previous ne ""} {
        dict lappend adjacent $previous [list $key $index]
        dict lappend adjacent $key [list $previous $index]
      }
      set previous $key
    }
    incr index
  }
  foreach via $vias {
    lassign $via lower upper x y
    dict lappend adjacent "$lower $x $y" [list "$upper $x $y" -1]
    dict lappend adjacent "$upper $x $y" [list "$lower $x $y" -1]
  }

  set goals [dict create]
  foreach key [pin_nodes $adjacent $to] {
    dict set goals $key 1
  }
  set came [dict create]
  set frontier [pin_nodes $adjacent $from]
  foreach key $frontier {
    dict set came $key {}
  }
  set found ""
  while {[llength $frontier] && $found eq ""} {
    set next {}
    foreach key $frontier {
      if {[dict exists $goals $key]} {
        set found $key
        break
      }
      foreach link [lookup $adjacent $key {}] {
        lassign $link other index
        if {![dict exists $came $other]} {
          dict set came $other [list $key $index]
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  if {$found eq ""} {
    return ""
  }

  set parts [dict create]
  set key $found
  while {[llength [dict get $came $key]]} {
    lassign [dict get $came $key] previous index
    if {$index >= 0} {
      lassign $key layer xa ya
      lassign $previous - xb yb
      if {[dict exists $parts $index]} {
        lassign [dict get $parts $index] layer left bottom right top
        dict set parts $index [list $layer [expr {min($left, $xa, $xb)}] [expr {min($bottom, $ya, $yb)}] \
          [expr {max($right, $xa, $xb)}] [expr {max($top, $ya, $yb)}]]
      } else {
        dict set parts $index [list $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
          [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
      }
    }
    set key $previous
  }
  return [list [dict values $parts] {}]
}

# netlist tracing
set repeater_masters [dict create]

# buffers and inverters: one signal input, one signal output
proc is_repeater {inst} {
  global repeater_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $repeater_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      } else {
        incr inputs
      }
    }
    dict set repeater_masters $name [expr {![$master isSequential] && ![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $repeater_masters $name]
}

# A net that leads to SI pins alone, through buffers and inverters, is a scan leg: it carries no
# bus's signal, so the scan chains' row measures it and no bus does (bus plan, "Layers in the flow").
proc scan_leg {net {depth 0}} {
  if {$depth > 16 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_register $inst]} {
      continue
    }
    if {![is_repeater $inst]} {
      return 0
    }
    foreach output [output_nets $inst] {
      if {![scan_leg $output [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

# Nets from a net on through buffers and inverters, short of scan legs, the pins where they end,
# and whether the trace came to an end
proc trace_forward {net} {
  set nets {}
  set ends {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [output_nets $inst] {
            if {![scan_leg $output]} {
              lappend next $output
            }
          }
        } else {
          lappend ends $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends $bterm
        }
      }
    }
    set frontier $next
  }
  return [list $nets $ends [expr {[llength $frontier] == 0}]]
}

# Registers whose D pin a net reaches through buffers, inverters and at most two other gates
proc registers_ahead {net} {
  set found [dict create]
  set seen [dict create]
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
        } elseif {[is_repeater $inst]} {
          foreach output [output_nets $inst] {
            lappend next [list $output $gates]
          }
        } elseif {$gates < 2 && ![$master isBlock] && ![$master isSequential]} {
          foreach output [output_nets $inst] {
            lappend next [list $output [expr {$gates + 1}]]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Nets behind a net, back through buffers and inverters
proc trace_backward {net} {
  set nets {}
  for {set depth 0} {$depth < 16} {incr depth} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "" || ![string match *dbITerm* $driver] || ![is_repeater [$driver getInst]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net $input
  }
  return $nets
}

proc term_name {term} {
  if {[string match *dbITerm* $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

proc term_x {term} {
  global dbu
  set box [$term getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc inst_x {inst} {
  global dbu
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc registers_matching {pattern {exclude ""}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name]) && [is_register $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Units of a bus: a net, or the part of a shared net on the way between two pins, with the span
# allowed (0 for none) and a fault of its connections, if any
set units [dict create]
proc add_unit {bus name runs limit fault} {
  global units
  dict lappend units $bus [dict create name $name wire $runs limit $limit fault $fault]
}

# A group of registers, pins or nets that a bus starts from must not be empty
proc expect {bus what items} {
  if {![llength $items]} {
    add_unit $bus "$what (none found)" "" 0 ""
  }
  return $items
}

proc register_sources {insts} {
  set sources {}
  foreach inst $insts {
    set nets [output_nets $inst]
    if {![llength $nets]} {
      set nets NULL
    }
    foreach net $nets {
      lappend sources [list [$inst getName] [inst_x $inst] $net]
    }
  }
  return $sources
}

proc port_sources {bterms} {
  set sources {}
  foreach bterm $bterms {
    lappend sources [list [$bterm getName] [term_x $bterm] [$bterm getNet]]
  }
  return $sources
}

# From each source to the next station: every register that the source reaches through buffers and
# inverters must belong to the next station, one of them at least through two gates or fewer, and
# every net may span the distance to the farthest of them plus the margin, or the span given.
# Returns the registers reached.
proc station_hop {bus sources station {span 0}} {
  global station_margin
  set members [dict create]
  foreach inst $station {
    dict set members [$inst getName] $inst
  }
  set reached_all [dict create]
  foreach source $sources {
    lassign $source name x net
    if {$net eq "NULL"} {
      add_unit $bus "$name (no net)" "" 0 ""
      continue
    }
    lassign [trace_forward $net] nets ends complete
    set far -1.0
    foreach inst [registers_ahead $net] {
      if {[dict exists $members [$inst getName]]} {
        set far [expr {max($far, abs([inst_x $inst] - $x))}]
        dict set reached_all [$inst getName] $inst
      }
    }
    set fault ""
    foreach end $ends {
      if {[string match *dbITerm* $end] && [[$end getMTerm] getName] eq "D" && [is_register [$end getInst]] \
        && ![dict exists $members [[$end getInst] getName]]} {
        set fault "$name reaches [[$end getInst] getName], not the next station"
      }
    }
    if {$far < 0} {
      set fault "$name reaches no register of the next station"
    }
    if {!$complete} {
      set fault "$name: more than 16 buffers in a row"
    }
    set limit [expr {$span > 0 ? $span : max($far, 0.0) + $station_margin}]
    # A hop that passes a gate (the feedthrough's valid bit passes its reset gate) goes on past
    # the end of the forward trace, so the nets back from each station register it reaches, through
    # buffers and inverters, belong to the hop too.
    set hop_nets [dict create]
    foreach forward $nets {
      dict set hop_nets [$forward getName] $forward
    }
    foreach inst [registers_ahead $net] {
      if {[dict exists $members [$inst getName]]} {
        foreach back [trace_backward [[$inst findITerm D] getNet]] {
          dict set hop_nets [$back getName] $back
        }
      }
    }
    dict for {net_name hop_net} $hop_nets {
      add_unit $bus $net_name [net_wire $hop_net] $limit $fault
    }
  }
  return [dict values $reached_all]
}

# From each source to its output port through buffers and inverters only
proc port_hop {bus sources pattern} {
  global station_margin
  foreach source $sources {
    lassign $source name x net
    if {$net eq "NULL"} {
      add_unit $bus "$name (no net)" "" 0 ""
      continue
    }
    lassign [trace_forward $net] nets ends complete
    set far -1.0
    foreach end $ends {
      if {[string match *dbBTerm* $end] && [string match $pattern [$end getName]]} {
        set far [expr {max($far, abs([term_x $end] - $x))}]
      }
    }
    set fault [expr {$far < 0 ? "$name reaches no $pattern port through buffers" : ""}]
    foreach net $nets {
      add_unit $bus [$net getName] [net_wire $net] [expr {max($far, 0.0) + $station_margin}] $fault
    }
  }
}

# From each source into the units it feeds, through buffers and inverters
proc unit_leg {bus sources limit} {
  foreach source $sources {
    lassign $source name x net
    if {$net eq "NULL"} {
      add_unit $bus "$name (no net)" "" $limit ""
      continue
    }
    lassign [trace_forward $net] nets ends complete
    foreach net $nets {
      add_unit $bus [$net getName] [net_wire $net] $limit [expr {$complete ? "" : "$name: more than 16 buffers in a row"}]
    }
  }
}

# bus nets
# feedthrough: pins, four stations, pins
station_hop feedthrough [port_sources [expect feedthrough ft_in_* [ports_matching ft_in_*]]] [lindex $stages 0]
foreach index {0 1 2} {
  station_hop feedthrough [register_sources [expect feedthrough "station $index" [lindex $stages $index]]] \
    [lindex $stages [expr {$index + 1}]]
}
port_hop feedthrough [register_sources [expect feedthrough "station 3" [lindex $stages 3]]] ft_out_*

# lane bus: lifting to the lane station, then into the estimator, the controller and the store
set lane_station [registers_matching {lane_station*}]
foreach {bus exclude} {lane_l *lane_coef_h* lane_h *lane_coef_l*} {
  set lane_registers [expect $bus u_hlift.lane_* [registers_matching {u_hlift.lane_*} $exclude]]
  set reached [station_hop $bus [register_sources $lane_registers] $lane_station]
  unit_leg $bus [register_sources [expect $bus lane_station $reached]] $strip_third
}

# candidate lengths, both sides of the station
set length_registers [expect candidate_lengths length_* [registers_matching {u_estimator.g_candidate*length_*}]]
foreach inst $length_registers {
  set input [$inst findITerm D]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$net eq "NULL"} {
    add_unit candidate_lengths "[$inst getName] D (no net)" "" $strip_third ""
    continue
  }
  foreach net [trace_backward $net] {
    add_unit candidate_lengths [$net getName] [net_wire $net] $strip_third ""
  }
}
unit_leg candidate_lengths [register_sources $length_registers] $strip_third

# candidate ladder: base and delta in, the station out
unit_leg candidate_ladder [register_sources [expect candidate_ladder {ladder_base and ladder_delta} \
  [registers_matching {u_rate_ctrl.ladder_[bd]*}]]] $strip_third
unit_leg candidate_ladder [register_sources [expect candidate_ladder base_ladder \
  [registers_matching {u_estimator.base_ladder*}]]] $strip_third

# store read: macro outputs, the store's read data to the coder's read register, and on into the coder
set read_sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_coef_store.* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend read_sources [list "[$inst getName]/[[$iterm getMTerm] getName]" [inst_x $inst] [$iterm getNet]]
      }
    }
  }
}
unit_leg store_read [expect store_read {macro read data} $read_sources] $strip_third
set read_register [expect store_read current_* [registers_matching {u_coder.current_*}]]
station_hop store_read [register_sources [expect store_read rd_data_* [registers_matching {u_coef_store.rd_data_*}]]] \
  $read_register $strip_third
unit_leg store_read [register_sources $read_register] $strip_third

# ring: pins to the node's output registers, which drive the east pins
set ring_node [expect ring u_ring_node [registers_matching {u_ring_node.*}]]
station_hop ring [port_sources [expect ring ring_in_* [ports_matching ring_in_*]]] $ring_node
port_hop ring [register_sources [expect ring ring_out_* [registers_matching {u_ring_node.ring_out_*}]]] ring_out_*

# configuration: the frame-start copies out to their users
foreach pattern {u_regs.config_copy* u_pixel_in.frame_cfg* u_rate_ctrl.cfg*} {
  unit_leg configuration [register_sources [expect configuration $pattern [registers_matching $pattern]]] 0
}

# scan chains
# A hop runs from a flip-flop or scan_in pin to the next SI pin or scan_out pin. Where repair put buffers
# on the way, each piece is measured on its own, against the distance between the hop's two ends.
proc scan_hop {net to end} {
  global station_margin
  set pieces {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      add_unit scan_chains "[term_name $to] (no net)" "" 0 ""
      return
    }
    set from [net_driver $net]
    if {$from eq ""} {
      add_unit scan_chains "[$net getName] (no driver)" "" 0 ""
      return
    }
    lappend pieces [list $net $from $to]
    if {![string match *dbITerm* $from] || ![is_repeater [$from getInst]]} {
      break
    }
    foreach iterm [[$from getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set to $iterm
      }
    }
    set net [$to getNet]
  }
  set limit [expr {abs([term_x $end] - [term_x $from]) + $station_margin}]
  foreach piece $pieces {
    lassign $piece net from to
    set wire [net_wire $net]
    if {$wire ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      add_unit scan_chains "[$net getName] to [term_name $to]" [path_runs $wire $from $to] $limit ""
    } else {
      add_unit scan_chains [$net getName] $wire $limit ""
    }
  }
}

foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [is_register $inst]} {
    scan_hop [$input getNet] $input $input
  }
}
foreach bterm [ports_matching scan_out*] {
  scan_hop [$bterm getNet] $bterm $bterm
}

# each bus against its row of the table
proc layer_figures {by_layer} {
  set text {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend text [format "%s %.1f" $layer [dict get $by_layer $layer]]
  }
  return [join $text ", "]
}

set report_file $layout_dir/check_bus_plan.nets.txt
set report [open $report_file w]
puts $report "bus net extent_um allowed_um east_west_long_um on_plan_share drop_um stray_um long_runs_by_layer"
foreach bus $buses {
  set layers [dict get $plan_layers $bus]
  set drops [dict get $plan_drops $bus]
  set bus_units [lookup $units $bus {}]
  set missing {}
  set long 0.0
  set planned 0.0
  set by_layer [dict create]
  set low_share {}
  set drop {0.0 - -}
  set stray {0.0 - -}
  set widest {-1.0 - 0.0}
  set over {}
  set faults {}
  foreach unit $bus_units {
    set name [dict get $unit name]
    set wire [dict get $unit wire]
    set limit [dict get $unit limit]
    set fault [dict get $unit fault]
    if {$fault ne "" && $fault ni $faults} {
      lappend faults $fault
    }
    if {$wire eq ""} {
      lappend missing $name
      puts $report "$bus [string map {" to " ">" " " "_"} $name] no routed wire"
      continue
    }
    set figures [measure [lindex $wire 0] $layers $drops]
    set long [expr {$long + [dict get $figures long]}]
    set planned [expr {$planned + [dict get $figures planned]}]
    dict for {layer length} [dict get $figures layers] {
      dict set by_layer $layer [expr {[lookup $by_layer $layer 0.0] + $length}]
    }
    set share [expr {[dict get $figures long] > 0 ? [dict get $figures planned] / [dict get $figures long] : 1.0}]
    set offending [expr {$share < $share_limit}]
    if {$offending} {
      lappend low_share [list [expr {[dict get $figures long] - [dict get $figures planned]}] $share $name \
        [dict get $figures layers]]
    }
    lassign [dict get $figures drop] length layer
    if {$length > [lindex $drop 0]} {
      set drop [list $length $layer $name]
    }
    set offending [expr {$offending || $length > $channel_height}]
    lassign [dict get $figures stray] length layer
    if {$length > [lindex $stray 0]} {
      set stray [list $length $layer $name]
    }
    set offending [expr {$offending || $length > $run_limit}]
    set extent [dict get $figures extent]
    if {$limit > 0 && $extent > $limit} {
      lappend over [list $name $extent $limit]
      set offending 1
    }
    if {$extent > [lindex $widest 0]} {
      set widest [list $extent $name $limit]
    }
    if {$bus ne "scan_chains" || $offending} {
      puts $report [format "%s %s %.1f %.1f %.1f %.3f %.1f %.1f %s" $bus [string map {" to " ">"} $name] $extent $limit \
        [dict get $figures long] $share [lindex [dict get $figures drop] 0] [lindex [dict get $figures stray] 0] \
        [string map {" " ""} [layer_figures [dict get $figures layers]]]]
    }
  }
  set count [llength $bus_units]

  if {$count == 0} {
    result ${bus}_routed 0 "no net of the bus was found"
  } elseif {[llength $missing]} {
    result ${bus}_routed 0 "[llength $missing] of $count nets have no routed wire or none that joins their pins, first [lindex $missing 0]"
  } else {
    result ${bus}_routed 1 "$count nets, each with a routed wire"
  }

  set share [expr {$long > 0 ? 100.0 * $planned / $long : 100.0}]
  set detail [format "%.1f um of east-west runs over %.2f um, %.1f%% on %s (%s)" $long $run_limit $share \
    [join $layers " and "] [expr {$long > 0 ? [layer_figures $by_layer] : "none"}]]
  if {[llength $low_share]} {
    lassign [lindex [lsort -real -decreasing -index 0 $low_share] 0] off share name layer_lengths
    append detail [format "; %d of %d nets under %.0f%%, the most wire off the plan in %s (%.1f um, %.0f%% on plan, %s)" \
      [llength $low_share] $count [expr {100 * $share_limit}] $name $off [expr {100 * $share}] [layer_figures $layer_lengths]]
  }
  if {[llength $missing]} {
    append detail "; [llength $missing] nets without a routed wire are not measured"
  }
  result ${bus}_layers [expr {$count > 0 && [llength $missing] == 0 && [llength $low_share] == 0}] $detail

  if {[llength $drops]} {
    set detail [format "longest north-south run on %s %.1f um (limit %.1f)" [join $drops " and "] [lindex $drop 0] \
      $channel_height]
    if {[lindex $drop 0] > 0} {
      append detail " in [lindex $drop 2]"
    }
    append detail [format ", on other layers above M4 %.1f um (limit %.2f)" [lindex $stray 0] $run_limit]
  } else {
    set detail [format "no drops above M4, longest north-south run there %.1f um (limit %.2f)" [lindex $stray 0] $run_limit]
  }
  if {[lindex $stray 0] > 0} {
    append detail " on [lindex $stray 1] in [lindex $stray 2]"
  }
  if {[llength $missing]} {
    append detail "; [llength $missing] nets without a routed wire are not measured"
  }
  result ${bus}_drops [expr {$count > 0 && [llength $missing] == 0 && [lindex $drop 0] <= $channel_height \
    && [lindex $stray 0] <= $run_limit}] $detail

  if {[lindex $widest 0] < 0} {
    set detail "no net measured"
  } elseif {[lindex $widest 2] > 0} {
    set detail [format "widest net spans %.1f um (%s, allowed %.1f)" {*}$widest]
  } else {
    set detail [format "no station to pass; widest net spans %.1f um (%s)" {*}[lrange $widest 0 1]]
  }
  if {[llength $over]} {
    set worst [lindex [lsort -real -decreasing -index 1 $over] 0]
    append detail [format "; %d of %d nets over their span, worst %s at %.1f um of %.1f" [llength $over] $count {*}$worst]
  }
  if {[llength $faults]} {
    append detail "; [llength $faults] connection faults, first: [lindex $faults 0]"
  }
  if {[llength $missing]} {
    append detail "; [llength $missing] nets without a routed wire are not measured"
  }
  result ${bus}_span [expr {$count > 0 && [llength $missing] == 0 && [llength $over] == 0 && [llength $faults] == 0}] \
    $detail
}
close $report
puts "check_bus_plan: figures of every bus net in $report_file"

puts "check_bus_plan: $passed passed, $failed failed, $skipped skipped"
exit [expr {$failed > 0}]
