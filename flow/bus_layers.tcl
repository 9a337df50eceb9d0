# Routing layers of the long buses, as the bus plan gives them

# The router picks layers by congestion alone, which put most of the feedthrough and the ring on M2
# and M4 and half of the store read on M6. Each bus net therefore gets the layer range of its row in
# the bus plan's table, read from the document itself so that the flow and the routed check cannot
# differ. Nets behind the slew buffers that repair adds come out without a range, and a DEF carries
# none, so the route stage sources this again after its repair and the ECO stage at its start.

# The bus plan's list-tables by title, each as its column headings and its rows, a row being a dict
# from heading to cell text with the inline literal quotes taken off
proc read_plan_tables {file} {
  if {![file readable $file]} {
    error "the bus plan $file cannot be read"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  lappend lines "."
  set tables [dict create]
  set title ""
  foreach line $lines {
    if {$title ne "" && [regexp {^\S} $line]} {
      dict set tables $title [plan_table $title $header_rows $rows]
      set title ""
    }
    if {[regexp {^\.\. list-table:: *(.*?) *$} $line -> name]} {
      if {$name ne "" && [dict exists $tables $name]} {
        error "the bus plan has two tables titled '$name'"
      }
      set title [expr {$name eq "" ? "-" : $name}]
      set header_rows 0
      set rows {}
    } elseif {$title eq ""} {
      continue
    } elseif {[regexp {^   :header-rows: *([0-9]+) *$} $line -> count]} {
      set header_rows $count
    } elseif {[regexp {^   \* - ?(.*)$} $line -> text]} {
      lappend rows [list $text]
    } elseif {[llength $rows] && [regexp {^     - ?(.*)$} $line -> text]} {
      lset rows end end+1 $text
    } elseif {[llength $rows] && [regexp {^       +(\S.*)$} $line -> text]} {
      lset rows end end "[lindex $rows end end] $text"
    } elseif {![regexp {^(\s*|   :[a-z-]+:.*)$} $line]} {
      error "the bus plan's table '$title' has a line that is not read: '$line'"
    }
  }
  dict unset tables -
  return $tables
}

proc plan_table {title header_rows rows} {
  if {$header_rows != 1 || [llength $rows] < 2} {
    return [list {} {}]
  }
  set header [lmap cell [lindex $rows 0] {string trim $cell}]
  set body {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} {
      error "a row of the bus plan's table '$title' has [llength $row] cells for [llength $header] columns: $row"
    }
    set entry [dict create]
    foreach column $header cell $row {
      dict set entry $column [string trim [string map {`` ""} $cell]]
    }
    lappend body $entry
  }
  return [list $header $body]
}

# Rows of a table that must be there with the given columns
proc plan_rows {tables title columns} {
  if {![dict exists $tables $title]} {
    error "the bus plan has no table titled '$title'"
  }
  lassign [dict get $tables $title] header rows
  if {![llength $rows]} {
    error "the bus plan's table '$title' has no header row or no rows"
  }
  foreach column $columns {
    if {$column ni $header} {
      error "the bus plan's table '$title' has no column '$column'"
    }
  }
  return $rows
}

# Names of the buses in a bus cell, such as lane_l and lane_h for "lane L, lane H"
proc plan_bus_names {cell} {
  set names {}
  foreach part [split $cell ","] {
    set name [string map {" " _} [string tolower [string trim $part]]]
    if {![regexp {^[a-z][a-z0-9_]*$} $name]} {
      error "the bus plan names a bus '[string trim $part]' in '$cell', which is not a name"
    }
    lappend names $name
  }
  return $names
}

# Layer range of every bus in the long-bus table, such as M5-M7
proc plan_layer_ranges {tables} {
  set ranges [dict create]
  foreach row [plan_rows $tables "Long buses" {bus layers}] {
    set range [dict get $row layers]
    if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low >= $high} {
      error "the layers of '[dict get $row bus]' in the bus plan read '$range', not a range such as M5-M7"
    }
    foreach bus [plan_bus_names [dict get $row bus]] {
      if {[dict exists $ranges $bus]} {
        error "the bus plan has two rows for $bus"
      }
      dict set ranges $bus $range
    }
  }
  return $ranges
}

# The routed check sources this file for the procedures above alone.
if {[info exists bus_plan_tables_only] && $bus_plan_tables_only} {
  return
}

# Repair uses clock inverters as signal repeaters too, so a repeater is any cell with one signal
# input and one signal output that holds no state.
proc is_repeater_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A net that leads to SI pins alone, through buffers and inverters, is a scan leg: it carries no
# bus's signal, so it takes the scan chains' range even where a bus net drives it through a hold
# buffer, and the forward trace of a bus stops there.
proc scan_leg_net {net {depth 0}} {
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
    if {![is_repeater_cell $inst]} {
      return 0
    }
    foreach output [output_nets $inst] {
      if {![scan_leg_net $output [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

# nets from the given ones on through buffers and inverters, short of scan legs
proc repeater_nets_forward {nets} {
  set found [dict create]
  set frontier $nets
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater_cell [$iterm getInst]]} {
          foreach output [output_nets [$iterm getInst]] {
            if {![scan_leg_net $output]} {
              lappend next $output
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# nets from the given ones back through buffers and inverters
proc repeater_nets_backward {nets} {
  set found [dict create]
  set frontier $nets
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_repeater_cell [$driver getInst]]} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc registers_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    stop_flow "bus layers: no register matches $pattern"
  }
  return $found
}

proc port_nets {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend found [$bterm getNet]
    }
  }
  if {[llength $found] == 0} {
    stop_flow "bus layers: no port matches $pattern"
  }
  return $found
}

proc register_outputs {registers} {
  set nets {}
  foreach inst $registers {
    lappend nets {*}[output_nets $inst]
  }
  return $nets
}

set plan_file [file normalize [file dirname [info script]]/../doc/bus_plan.rst]
if {[catch {plan_layer_ranges [read_plan_tables $plan_file]} plan_ranges]} {
  stop_flow "bus layers: $plan_ranges"
}

# a bus's range from its row, in the names that the table gives
proc plan_range {buses} {
  global plan_ranges
  set found {}
  foreach bus $buses {
    if {![dict exists $plan_ranges $bus]} {
      stop_flow "bus layers: the bus plan has no row for $bus"
    }
    lappend found [dict get $plan_ranges $bus]
  }
  if {[llength [lsort -unique $found]] != 1} {
    stop_flow "bus layers: $buses share their nets but not their layers in the bus plan"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set bus_nets [dict create]
proc add_bus_nets {bus layers nets} {
  global bus_nets
  foreach net $nets {
    if {[$net getSigType] eq "SIGNAL"} {
      dict lappend bus_nets "$bus $layers" $net
    }
  }
}

# scan ports: the scan chains' range, so the run from a pin to its chain's band goes on M3. They come
# first, so that the last flop of a chain keeps its functional bus's layers where it has one.
set scan_layers [plan_range scan_chains]
add_bus_nets scan_ports $scan_layers [repeater_nets_forward [port_nets $block scan_in*]]
add_bus_nets scan_ports $scan_layers [repeater_nets_backward [port_nets $block scan_out*]]

# scan hops of their own: nets that carry nothing but the way to one SI pin, such as a chain of
# slew buffers on a hop that crosses a gap between flip-flops. A bus net given below keeps its bus's
# layers.
set hop_nets {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set net [$si getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend hop_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A functional net whose SI pin stands more than a station column away, east or west, from all its
# other pins carries a scan leg of its own across a gap between flip-flops, and the router put such
# legs on M6. The net takes the scan chains' range, unless a bus below gives it the bus's.
set scan_reach [expr {round($station_width * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [set net [$si getNet]] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] <= 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set si_x [lindex [$inst getLocation] 0]
  set near 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[$other getName] ne [$inst getName] && abs([lindex [$other getLocation] 0] - $si_x) <= $scan_reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend hop_nets $net
  }
}
add_bus_nets scan_hops $scan_layers $hop_nets

# feedthrough, ring, candidate lengths and ladder
set feedthrough_stages [register_stages $block $feedthrough_ports 4]
set sources [port_nets $block ft_in_*]
foreach stage $feedthrough_stages {
  lappend sources {*}[register_outputs $stage]
}
add_bus_nets feedthrough [plan_range feedthrough] [repeater_nets_forward $sources]
# The valid bit passes its reset gate on the way to the next station, where the forward trace
# ends, so the nets back from every station register through buffers and inverters join too.
set inputs {}
foreach stage $feedthrough_stages {
  foreach inst $stage {
    set d_pin [$inst findITerm D]
    if {$d_pin ne "NULL"} {
      lappend inputs [$d_pin getNet]
    }
  }
}
add_bus_nets feedthrough [plan_range feedthrough] [repeater_nets_backward $inputs]

set sources [port_nets $block ring_in_*]
lappend sources {*}[register_outputs [registers_named $block u_ring_node.ring_out_*]]
add_bus_nets ring [plan_range ring] [repeater_nets_forward $sources]

set length_registers [registers_named $block u_estimator.g_candidate*length_*]
set inputs {}
foreach inst $length_registers {
  lappend inputs [[$inst findITerm D] getNet]
}
add_bus_nets candidate_lengths [plan_range candidate_lengths] [repeater_nets_backward $inputs]
add_bus_nets candidate_lengths [plan_range candidate_lengths] [repeater_nets_forward [register_outputs $length_registers]]

set sources [register_outputs [registers_named $block u_rate_ctrl.ladder_\[bd\]*]]
lappend sources {*}[register_outputs [registers_named $block u_estimator.base_ladder*]]
add_bus_nets candidate_ladder [plan_range candidate_ladder] [repeater_nets_forward $sources]

# lane and configuration
set sources [register_outputs [registers_named $block u_hlift.lane_*]]
lappend sources {*}[register_outputs [registers_named $block lane_station*]]
add_bus_nets lane [plan_range {lane_l lane_h}] [repeater_nets_forward $sources]

set sources {}
foreach pattern {u_regs.config_copy* u_pixel_in.frame_cfg* u_rate_ctrl.cfg*} {
  lappend sources {*}[register_outputs [registers_named $block $pattern]]
}
add_bus_nets configuration [plan_range configuration] [repeater_nets_forward $sources]

# store read
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_coef_store.* [$inst getName]]} {
    lappend sources {*}[output_nets $inst]
  }
}
lappend sources {*}[register_outputs [registers_named $block u_coef_store.rd_data_*]]
lappend sources {*}[register_outputs [registers_named $block u_coder.current_*]]
add_bus_nets store_read [plan_range store_read] [repeater_nets_forward $sources]

# A net that two buses share keeps the range given last, and is counted once.
set assigned [dict create]
dict for {key nets} $bus_nets {
  lassign $key bus layers
  set names [lsort -unique [lmap net $nets {$net getName}]]
  foreach name $names {
    dict set assigned $name $layers
  }
  puts [format "bus layers: %-18s %-6s %5d nets" $bus $layers [llength $names]]
}
set by_range [dict create]
dict for {name layers} $assigned {
  dict lappend by_range $layers $name
}
dict for {layers names} $by_range {
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names]} {
    stop_flow "bus layers: [llength $names] nets on $layers, [llength $nets] found by the timer"
  }
  layout_route_on_layers $layers $nets
}
