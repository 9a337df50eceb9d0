# Routing layers of the long buses, as the bus plan gives them

# The router picks layers by congestion alone, which put most of the feedthrough and the ring on M2
# and M4 and half of the store read on M6. Each bus net therefore gets the layers of its row in the
# bus plan: the lowest layer of its east-west runs up to M7, so that M5 and M7 carry its drops.
# Nets behind the slew buffers that repair adds come out without a range, and a DEF carries none,
# so the route stage sources this again after its repair and the ECO stage at its start.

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

# nets from the given ones on through buffers and inverters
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
          lappend next {*}[output_nets [$iterm getInst]]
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

# scan ports: M2 to M4, so the run from a pin to its chain's band goes on M3. They come first, so
# that the last flop of a chain keeps its functional bus's layers where it has one.
add_bus_nets scan_ports M2-M4 [repeater_nets_forward [port_nets $block scan_in*]]
add_bus_nets scan_ports M2-M4 [repeater_nets_backward [port_nets $block scan_out*]]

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
add_bus_nets scan_hops M2-M4 $hop_nets

# feedthrough, ring, candidate lengths and ladder: M6, with drops on M5 and M7
set feedthrough_stages [register_stages $block $feedthrough_ports 4]
set sources [port_nets $block ft_in_*]
foreach stage $feedthrough_stages {
  lappend sources {*}[register_outputs $stage]
}
add_bus_nets feedthrough M5-M7 [repeater_nets_forward $sources]

set sources [port_nets $block ring_in_*]
lappend sources {*}[register_outputs [registers_named $block u_ring_node.ring_out_*]]
add_bus_nets ring M5-M7 [repeater_nets_forward $sources]

set length_registers [registers_named $block u_estimator.g_candidate*length_*]
set inputs {}
foreach inst $length_registers {
  lappend inputs [[$inst findITerm D] getNet]
}
add_bus_nets candidate_lengths M5-M7 [repeater_nets_backward $inputs]
add_bus_nets candidate_lengths M5-M7 [repeater_nets_forward [register_outputs $length_registers]]

set sources [register_outputs [registers_named $block u_rate_ctrl.ladder_\[bd\]*]]
lappend sources {*}[register_outputs [registers_named $block u_estimator.base_ladder*]]
add_bus_nets candidate_ladder M5-M7 [repeater_nets_forward $sources]

# lane and configuration: M4 and M6
set sources [register_outputs [registers_named $block u_hlift.lane_*]]
lappend sources {*}[register_outputs [registers_named $block lane_station*]]
add_bus_nets lane M4-M7 [repeater_nets_forward $sources]

set sources {}
foreach pattern {u_regs.config_copy* u_pixel_in.frame_cfg* u_rate_ctrl.cfg*} {
  lappend sources {*}[register_outputs [registers_named $block $pattern]]
}
add_bus_nets configuration M4-M7 [repeater_nets_forward $sources]

# store read: M4 in the channel, M5 drops
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_coef_store.* [$inst getName]]} {
    lappend sources {*}[output_nets $inst]
  }
}
lappend sources {*}[register_outputs [registers_named $block u_coef_store.rd_data_*]]
lappend sources {*}[register_outputs [registers_named $block u_coder.current_*]]
add_bus_nets store_read M4-M5 [repeater_nets_forward $sources]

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
