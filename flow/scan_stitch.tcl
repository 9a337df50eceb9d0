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

# scan flops by clock, where they stand now
proc scan_flops {block} {
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_register $inst]} {
      continue
    }
    set location [$inst getLocation]
    set entry [list $inst [lindex $location 0] [lindex $location 1]]
    set clock [clock_source [$inst findITerm CLK]]
    switch -- $clock {
      clk { lappend core_flops $entry }
      ring_clk { lappend ring_flops $entry }
      default { stop_flow "scan flop [$inst getName] is clocked from '$clock'" }
    }
  }
  return [list $core_flops $ring_flops]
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

# The core flops are cut into horizontal bands of equal count, one chain each,
# so every chain runs from the west edge to the east edge.
proc stitch_chains {block} {
  global scan_chain_count scan_ring_chain layout_dir
  lassign [scan_flops $block] core_flops ring_flops
  set core_chain_count [expr {$scan_chain_count - 1}]
  set core_flops [lsort -integer -index 2 $core_flops]
  set core_count [llength $core_flops]
  set chains {}
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $core_count / $core_chain_count}]
    set last [expr {($chain + 1) * $core_count / $core_chain_count - 1}]
    lappend chains [lsort -integer -index 1 [lrange $core_flops $first $last]]
  }
  lappend chains [lsort -integer -index 1 $ring_flops]

  set report [open $layout_dir/scan_chains.txt w]
  set chain_index 0
  foreach chain $chains {
    if {[llength $chain] == 0} {
      stop_flow "scan chain $chain_index is empty"
    }
    set chain [chain_tail_fixed $chain]
    set previous [[port_term $block "scan_in\[$chain_index\]"] getNet]
    foreach entry $chain {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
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
    puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain_index \
      [expr {$chain_index == $scan_ring_chain ? "ring_clk" : "clk"}] [llength $chain] [$first getName] [$last getName]]
    incr chain_index
  }
  close $report
  puts "scan stitch: [llength $core_flops] clk flops in $core_chain_count chains, [llength $ring_flops] ring_clk flops in chain $scan_ring_chain"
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
  stitch_chains $block
}

stitch_chains $block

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
