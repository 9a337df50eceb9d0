# Scan chains stitched by location, west to east, one clock each

source [file dirname [info script]]/trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "no port $name"
  }
  return $bterm
}

# Registers whose output net rides a bus's upper layers: the station registers, the registers
# named in the settings, and those that feed a station register through repeaters. A register
# whose own loads lie far apart counts too, since the router takes such a net up to M6 as well.
proc bus_registers {block} {
  global scan_bus_registers scan_long_net
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst findITerm QN] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $scan_long_net * [$block getDbUnitsPerMicron]} {
      dict set found [$inst getName] 1
    }
  }
  set stations {}
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        lappend stations $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach pattern $scan_bus_registers {
      if {[is_register $inst] && [string match $pattern [$inst getName]]} {
        dict set found [$inst getName] 1
      }
    }
  }
  foreach inst $stations {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {[is_register $source]} {
        dict set found [$source getName] 1
        break
      }
      if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $found
}

# scan flops by clock, where they stand now, each with its bus flag
proc scan_flops {block} {
  set bus [bus_registers $block]
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_register $inst]} {
      continue
    }
    set location [$inst getLocation]
    set entry [list $inst [lindex $location 0] [lindex $location 1] [dict exists $bus [$inst getName]]]
    set clock [clock_source [$inst findITerm CLK]]
    switch -- $clock {
      clk { lappend core_flops $entry }
      ring_clk { lappend ring_flops $entry }
      default { stop_flow "scan flop [$inst getName] is clocked from '$clock'" }
    }
  }
  return [list $core_flops $ring_flops]
}

proc port_entry {block name} {
  lassign [[port_term $block $name] getFirstPinLocation] placed x y
  return [list $name $x $y 0]
}

proc hop_length {from to} {
  global dbu
  return [expr {(abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])) / double($dbu)}]
}

# A hop from a bus register hangs on the bus's net and takes its layers, so beyond a short
# reach it costs as much as a far detour would. Any other hop longer than a station column may
# be routed above M4, so its length beyond that costs extra.
proc hop_cost {from to} {
  global scan_bus_reach station_width
  set length [hop_length $from $to]
  if {[lindex $from 3] && $length > $scan_bus_reach} {
    return [expr {50.0 * $length}]
  }
  if {$length > $station_width} {
    return [expr {$length + 4.0 * ($length - $station_width)}]
  }
  return $length
}

# A chain must not end on a synchronizer's first stage.
proc chain_tail_fixed {chain} {
  global scan_no_chain_end
  set last [lindex $chain end]
  foreach pattern $scan_no_chain_end {
    if {[string match $pattern [[lindex $last 0] getName]] && [llength $chain] > 1} {
      return [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
  }
  return $chain
}

# The ring_clk flops stand scattered over the whole height of the east end, so their chain runs
# up and down columns one station wide rather than west to east, which keeps its hops short.
proc column_order {flops} {
  global dbu station_width
  set pitch [expr {round($station_width * $dbu)}]
  set columns [dict create]
  foreach entry $flops {
    dict lappend columns [expr {[lindex $entry 1] / $pitch}] $entry
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $order
}

# flops sorted by height and cut into bands of the given counts, each band west to east
proc cut_bands {flops counts} {
  set flops [lsort -integer -index 2 $flops]
  set bands {}
  set first 0
  foreach count $counts {
    set last [expr {$first + $count - 1}]
    lappend bands [lsort -integer -index 1 [lrange $flops $first $last]]
    set first [expr {$last + 1}]
  }
  return $bands
}

# A station runs up its column on every other register and back down on the rest, so that the
# chain enters and leaves it at the same end, beside one band. Either end can serve.
proc station_runs {station} {
  set runs {}
  set sorted [lsort -integer -index 2 $station]
  foreach order [list $sorted [lreverse $sorted]] {
    set out {}
    set back {}
    foreach {first second} $order {
      lappend out $first
      if {$second ne ""} {
        lappend back $second
      }
    }
    set run [concat $out [lreverse $back]]
    lappend runs $run [lreverse $run]
  }
  return $runs
}

# A feedthrough station goes into a chain as one run, at the place where the hops into and out
# of it are shortest. Cut into the bands, the first station was left by eight hops across the
# flop-free ground east of it, all on the feedthrough's M6. The other stations stand amid other
# flops and stay in the bands.
proc insert_station {chains heads station candidates} {
  set runs [station_runs $station]
  set best ""
  foreach chain_index $candidates {
    set chain [lindex $chains $chain_index]
    set nodes [list [lindex $heads $chain_index] {*}$chain]
    for {set position 1} {$position < [llength $nodes]} {incr position} {
      set before [lindex $nodes [expr {$position - 1}]]
      set after [lindex $nodes $position]
      set saved [hop_cost $before $after]
      foreach run $runs {
        set cost [expr {[hop_cost $before [lindex $run 0]] + [hop_cost [lindex $run end] $after] - $saved}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain_index [expr {$position - 1}] $run]
        }
      }
    }
  }
  lassign $best cost chain_index position run
  lset chains $chain_index [linsert [lindex $chains $chain_index] $position {*}$run]
  return [list $chains $chain_index]
}

# Where a hop still runs far, a stretch of the chain next to it is turned round if that makes
# the chain cheaper, so that a far hop starts at a register that is on no bus, or goes away.
proc untangle_chain {head chain tail} {
  global scan_untangle_window
  set nodes [list $head {*}$chain $tail]
  set last [expr {[llength $nodes] - 2}]
  for {set index 1} {$index <= $last} {incr index} {
    set from [lindex $nodes $index]
    set to [lindex $nodes [expr {$index + 1}]]
    set old [hop_cost $from $to]
    if {$old <= [hop_length $from $to]} {
      continue
    }
    set best 0.0
    set best_range ""
    # turn round the stretch that ends at the far hop
    set forward 0.0
    set backward 0.0
    for {set first $index} {$first >= max(1, $index - $scan_untangle_window)} {incr first -1} {
      if {$first < $index} {
        set forward [expr {$forward + [hop_cost [lindex $nodes $first] [lindex $nodes [expr {$first + 1}]]]}]
        set backward [expr {$backward + [hop_cost [lindex $nodes [expr {$first + 1}]] [lindex $nodes $first]]}]
      }
      set before [lindex $nodes [expr {$first - 1}]]
      set delta [expr {[hop_cost $before $from] + [hop_cost [lindex $nodes $first] $to] + $backward \
        - [hop_cost $before [lindex $nodes $first]] - $old - $forward}]
      if {$delta < $best - 1e-6} {
        set best $delta
        set best_range [list $first $index]
      }
    }
    # or the stretch that starts behind it
    set forward 0.0
    set backward 0.0
    for {set end [expr {$index + 1}]} {$end <= min($last, $index + $scan_untangle_window)} {incr end} {
      if {$end > $index + 1} {
        set forward [expr {$forward + [hop_cost [lindex $nodes [expr {$end - 1}]] [lindex $nodes $end]]}]
        set backward [expr {$backward + [hop_cost [lindex $nodes $end] [lindex $nodes [expr {$end - 1}]]]}]
      }
      set after [lindex $nodes [expr {$end + 1}]]
      set delta [expr {[hop_cost $from [lindex $nodes $end]] + [hop_cost $to $after] + $backward \
        - $old - [hop_cost [lindex $nodes $end] $after] - $forward}]
      if {$delta < $best - 1e-6} {
        set best $delta
        set best_range [list [expr {$index + 1}] $end]
      }
    }
    if {$best_range ne ""} {
      lassign $best_range first end
      set nodes [lreplace $nodes $first $end {*}[lreverse [lrange $nodes $first $end]]]
    }
  }
  return [lrange $nodes 1 end-1]
}

# hops from bus registers beyond their reach
proc far_bus_hops {head chain tail} {
  global scan_bus_reach
  set hops {}
  set previous $head
  foreach node [list {*}$chain $tail] {
    if {[lindex $previous 3]} {
      set length [hop_length $previous $node]
      if {$length > $scan_bus_reach} {
        set to [lindex $node 0]
        lappend hops [list [[lindex $previous 0] getName] [expr {[string match *dbInst* $to] ? [$to getName] : $to}] $length]
      }
    }
    set previous $node
  }
  return $hops
}

# The core flops are cut into horizontal bands, one chain each, so every chain runs from the west
# edge to the east edge. The feedthrough stations are taken out first and put in whole. The bands
# are then cut again, so that the chains that took a station hold as many flops as the others.
proc stitch_chains {block first_stitch} {
  global scan_chain_count scan_ring_chain layout_dir station_width
  lassign [scan_flops $block] core_flops ring_flops
  set core_chain_count [expr {$scan_chain_count - 1}]
  set core_count [llength $core_flops]

  set member_of [dict create]
  set station_names {}
  foreach name [lsort [lmap group [$block getGroups] {$group getName}]] {
    if {![string match feedthrough_* $name]} {
      continue
    }
    foreach inst [[$block findGroup $name] getInsts] {
      dict set member_of [$inst getName] [llength $station_names]
    }
    lappend station_names $name
  }
  set stations [lrepeat [llength $station_names] {}]
  foreach entry $core_flops {
    set name [[lindex $entry 0] getName]
    if {[dict exists $member_of $name]} {
      set index [dict get $member_of $name]
      lset stations $index [linsert [lindex $stations $index] end $entry]
    }
  }
  set kept {}
  set kept_names {}
  foreach station $stations name $station_names {
    if {[llength $station] > 0} {
      lappend kept $station
      lappend kept_names $name
    }
  }
  set stations $kept
  set station_names $kept_names
  if {[lsearch -exact $station_names feedthrough_0] < 0} {
    stop_flow "scan stitch: no station group feedthrough_0 with scan flops"
  }

  set plain_flops {}
  foreach entry $core_flops {
    if {![dict exists $member_of [[lindex $entry 0] getName]]} {
      lappend plain_flops $entry
    }
  }

  set heads {}
  set tails {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend heads [port_entry $block "scan_in\[$chain\]"]
    lappend tails [port_entry $block "scan_out\[$chain\]"]
  }
  set all_chains {}
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend all_chains $chain
  }

  # first cut: equal bands, each station where it leaves best
  set counts {}
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend counts [expr {($chain + 1) * [llength $plain_flops] / $core_chain_count - $chain * [llength $plain_flops] / $core_chain_count}]
  }
  set chains [cut_bands $plain_flops $counts]
  set station_chains {}
  foreach station $stations {
    lassign [insert_station $chains $heads $station $all_chains] chains chain_index
    lappend station_chains $chain_index
  }

  # second cut: the chains with a station take that many fewer flops from the bands
  set counts {}
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set count [expr {($chain + 1) * $core_count / $core_chain_count - $chain * $core_count / $core_chain_count}]
    foreach station $stations chain_index $station_chains {
      if {$chain_index == $chain} {
        incr count -[llength $station]
      }
    }
    lappend counts $count
  }
  set chains [cut_bands $plain_flops $counts]
  foreach station $stations chain_index $station_chains {
    set chains [lindex [insert_station $chains $heads $station [list $chain_index]] 0]
  }
  lappend chains [column_order $ring_flops]

  set report [open $layout_dir/scan_chains.txt w]
  set chain_index 0
  set far_total 0
  set far_longest 0.0
  set long_total 0
  foreach chain $chains {
    if {[llength $chain] == 0} {
      stop_flow "scan chain $chain_index is empty"
    }
    set head [lindex $heads $chain_index]
    set tail [lindex $tails $chain_index]
    set chain [chain_tail_fixed [untangle_chain $head $chain $tail]]
    set far_hops [far_bus_hops $head $chain $tail]
    incr far_total [llength $far_hops]
    set previous $head
    foreach node [list {*}$chain $tail] {
      if {[hop_length $previous $node] > $station_width} {
        incr long_total
      }
      set previous $node
    }
    # At the first stitch the scan_in pin drew the ring chain's first flop across the strip into
    # the pin column, 120 um from its own loads, and the hop from there out to the next flop then
    # rode that flop's stretched functional net. That pin joins its chain only at the second
    # stitch. The other pins draw their chains' first flops into the pin column on purpose, where
    # they are the first feedthrough station's nearest neighbours.
    set previous [[port_term $block "scan_in\[$chain_index\]"] getNet]
    if {$first_stitch && $chain_index == $scan_ring_chain} {
      set previous "NULL"
    }
    foreach entry $chain {
      set inst [lindex $entry 0]
      if {$previous ne "NULL"} {
        [$inst findITerm SI] connect $previous
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    # The scan output was tied low until the first stitch.
    set out_port [port_term $block "scan_out\[$chain_index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous

    set first [lindex $chain 0 0]
    set last [lindex $chain end 0]
    set stations_here {}
    foreach index [lsearch -all $station_chains $chain_index] {
      lappend stations_here [lindex $station_names $index]
    }
    puts $report [format "chain %2d %-8s %5d flops  first %s  last %s  stations %s  far bus hops %d" \
      $chain_index [expr {$chain_index == $scan_ring_chain ? "ring_clk" : "clk"}] [llength $chain] [$first getName] \
      [$last getName] [expr {[llength $stations_here] ? [join $stations_here ,] : "none"}] [llength $far_hops]]
    foreach hop $far_hops {
      lassign $hop from to length
      puts $report [format "  far bus hop %.1f um  %s to %s" $length $from $to]
      set far_longest [expr {max($far_longest, $length)}]
    }
    incr chain_index
  }
  close $report
  puts "scan stitch: [llength $core_flops] clk flops in $core_chain_count chains, [llength $ring_flops] ring_clk flops in chain $scan_ring_chain"
  puts [format "scan stitch: stations in chains %s; %d hops from bus registers over %.1f um, longest %.1f um; %d hops over %.2f um" \
    [join $station_chains ,] $far_total $::scan_bus_reach $far_longest $long_total $station_width]
}

# The chains are stitched again once the placement has settled, since flops move in the timing-driven
# placement that follows the first stitch and hops then grow. The old order is dropped first.
proc restitch_chains {block} {
  lassign [scan_flops $block] core_flops ring_flops
  foreach entry [concat $core_flops $ring_flops] {
    [[lindex $entry 0] findITerm SI] disconnect
  }
  global scan_chain_count
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    [port_term $block "scan_out\[$chain\]"] disconnect
  }
  stitch_chains $block 0
}

stitch_chains $block 1

# Scan enable tree: loads cut into columns and then into groups by height, one
# buffer per group at its centre, level by level up to the port.
proc buffer_level {block loads fanout master level} {
  set loads [lsort -integer -index 1 $loads]
  set column_size [expr {$fanout * int(ceil(sqrt([llength $loads] / double($fanout))))}]
  set drivers {}
  set group_index 0
  for {set start 0} {$start < [llength $loads]} {incr start $column_size} {
    set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $column_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set group [lrange $column $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name scan_enable_buffer_${level}_$group_index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block scan_enable_${level}_$group_index]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr group_index
    }
  }
  return $drivers
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  set location [[$iterm getInst] getLocation]
  lappend loads [list $iterm [lindex $location 0] [lindex $location 1]]
  $iterm disconnect
}
set buffer_master [[ord::get_db] findMaster $scan_buffer_master]
set level 0
while {[llength $loads] > $scan_fanout} {
  set loads [buffer_level $block $loads $scan_fanout $buffer_master $level]
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable_net
}
puts "scan enable: tree of $level levels"
