# ECO 2 on ECO 1's routed database: bodies held to their headers, a command queue that cannot overflow
#
# The cells come from the patched RTL's synthesis (eco_cells.tcl, written by eco2_cones.py): the cones
# of the new registers and of the registers whose next state the patch changes, joined to the released
# nets that compute the same signals. A changed register keeps its instance, and its released D logic is
# disconnected and removed where nothing else reads it. Every released cell that stays keeps its place,
# and only the touched nets are routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set eco_dir $::env(ECO_LAYOUT_DIR)
source $flow_dir/eco_common.tcl
source $eco_dir/eco_cells.tcl

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

read_constraints $::env(FUNC_SDC)
define_scenes
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
add_shift_mode
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
layout_crosstalk_repair_off

source $flow_dir/trace.tcl
source $flow_dir/bus_layers.tcl

# new cells
# Every released instance is counted first, so that what the ECO adds can be told apart.
set released_insts [dict create]
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
  dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set new_insts {}
set pending_leaves {}
set touched_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend new_insts $inst
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_flow "ECO: $master_name has no pin $pin"
    }
    if {[lindex $reference 0] eq "net"} {
      $iterm connect [new_net [lindex $reference 1]]
    } else {
      lappend pending_leaves [list $iterm $reference]
    }
  }
}

# changed registers
# Each keeps its instance. Its D pin leaves the released net and takes the new cone's output, and the
# released net's driver is swept below once nothing reads it.
set old_d_nets {}
foreach item $eco_changed {
  lassign $item name reference
  set d_pin [[find_inst $name] findITerm D]
  set old_net [$d_pin getNet]
  if {$old_net eq "NULL"} {
    stop_flow "ECO: $name has no D net"
  }
  lappend old_d_nets $old_net
  dict set touched_nets [$old_net getName] $old_net
  $d_pin disconnect
  if {[lindex $reference 0] eq "net"} {
    $d_pin connect [new_net [lindex $reference 1]]
  } else {
    lappend pending_leaves [list $d_pin $reference]
  }
}
puts "ECO: [llength $eco_changed] registers take new D logic"
puts "ECO: [llength $new_insts] cells created, [llength $pending_leaves] pins to join to released nets"

# placement
# Each new cell starts at the mean place of the released registers that it reads, and of the
# released gates with few loads. Gates with many loads (the resets, scan_mode) say nothing of
# where a reader stands. Cells that read only new nets take the mean of their new neighbours.
set fanout_limit 8
set places [dict create]
foreach item $eco_changed {
  set inst [find_inst [lindex $item 0]]
  dict set places [$inst getName] [inst_center $inst]
}
set anchors [dict create]
foreach item $pending_leaves {
  lassign $item iterm leaf
  set anchor [leaf_anchor $leaf]
  if {$anchor ne ""} {
    dict lappend anchors [[$iterm getInst] getName] $anchor
  }
}
foreach inst $new_insts {
  if {[dict exists $anchors [$inst getName]]} {
    dict set places [$inst getName] [mean_point [dict get $anchors [$inst getName]]]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $places [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $places $name]} {
          lappend points [dict get $places $name]
        }
      }
    }
    if {[llength $points]} {
      dict set places [$inst getName] [mean_point $points]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    stop_flow "ECO: no place for [$inst getName]"
  }
}

# A cone's cells also belong near the register that they feed, which the start above does not see. Each
# new cell moves in turns to the mean of its released anchors and of every placed cell that shares a new
# net with it, the changed registers included, so that a cone stretches from its inputs to its register.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points {}
    if {[dict exists $anchors $name]} {
      set points [dict get $anchors $name]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $places $other_name]} {
          lappend points [dict get $places $other_name]
        }
      }
    }
    dict set places $name [mean_point $points]
  }
}

# released nets
# A net with few loads is read where it is, if its new readers stand near its driver. Any other,
# such as the core reset or a port's buffered net, is read through one new buffer for its group of
# readers. The buffer stands beside the driver of the copy of the net nearest the readers, so that
# the released net gains one short load, and repair below drives the new net.
set reach [expr {15 * $dbu}]
set groups [dict create]
foreach item $pending_leaves {
  lassign $item iterm leaf
  set net [leaf_net $leaf]
  dict lappend groups [$net getName] $iterm
}
set buffer_count 0
dict for {net_name iterms} $groups {
  set net [$block findNet $net_name]
  set points {}
  foreach iterm $iterms {
    lappend points [dict get $places [[$iterm getInst] getName]]
  }
  set center [mean_point $points]
  set driver [$net getFirstOutput]
  set near 0
  if {$driver ne "NULL"} {
    set near 1
    foreach point $points {
      if {[distance $point [inst_center [$driver getInst]]] > $reach} {
        set near 0
      }
    }
  }
  if {$near && [$net getITermCount] <= $fanout_limit && [llength $iterms] <= 2} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    dict set touched_nets $net_name $net
    continue
  }
  set source [nearest_copy $net $center]
  set source_driver [$source getFirstOutput]
  set place [expr {$source_driver ne "NULL" ? [inst_center [$source_driver getInst]] : $center}]
  set reader [[[lindex $iterms 0] getInst] getName]
  set unit [expr {[string first . $reader] > 0 ? "[lindex [split $reader .] 0]." : ""}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${unit}eco2_buffer_$buffer_count]
  set buffered [new_net ${unit}eco2_buffered_$buffer_count]
  incr buffer_count
  lappend new_insts $buffer
  dict set places [$buffer getName] $place
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm connect $buffered
  }
  dict set touched_nets [$source getName] $source
}
puts "ECO: $buffer_count buffers on released nets"

# released logic left without a load
# The old D logic of the changed registers is removed back to where another load still reads it. A
# register, a macro, a clock gate or a cell of the clock tree is never removed.
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}
set removed {}
set removed_names [dict create]
set queue $old_d_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loads_of $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $released_insts [$inst getName]] || [regexp {^(DFF|SDF|ICG|fakeram|TAP)} $master]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched_nets [$pin_net getName] $pin_net
    if {[$iterm isInputSignal]} {
      lappend queue $pin_net
    }
  }
  lappend removed [list [$inst getName] $master]
  dict set removed_names [$inst getName] 1
  odb::dbInst_destroy $inst
}
# nets that the removed cells leave without a pin
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet [escaped $name]]
  if {$net ne "NULL" && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr removed_nets
  }
}
set removed_file [open $layout_dir/eco2_removed.txt w]
foreach item [lsort -index 0 $removed] {
  puts $removed_file [join $item " "]
}
close $removed_file
puts "ECO: [llength $removed] released cells removed, $removed_nets nets left without a pin"

foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every released cell is locked while the new ones are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_insts $name]} {
    $inst setPlacementStatus [dict get $released_insts $name]
  }
}
check_placement -verbose
released_moves placement
set moved 0
foreach inst $new_insts {
  set d [distance [inst_center $inst] [dict get $places [$inst getName]]]
  if {$d > $moved} {
    set moved $d
  }
}
puts [format "ECO: new cells placed, the farthest %.1f um from its start" [expr {double($moved) / $dbu}]]

# clock, scan enable and scan chain
# Each new flip-flop takes the clock leaf and the scan enable of the nearest released scan
# flip-flop of its clock that is not a chain's head, and goes into the chain just ahead of it.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]] || ![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  if {![dict exists $scan_flops clock_of [$clock_net getName]]} {
    dict set scan_flops clock_of [$clock_net getName] [clock_root $clock_net]
  }
  set clock [dict get $scan_flops clock_of [$clock_net getName]]
  if {$clock ne "" && ![is_chain_head $block "[$inst getName]/SI"]} {
    dict lappend scan_flops $clock $inst
  }
}

set chain_inserts {}
set chain_net_names {}
foreach item $eco_registers {
  lassign $item name clock
  set inst [find_inst $name]
  set here [inst_center $inst]
  set best ""
  set best_distance 1e30
  if {![dict exists $scan_flops $clock]} {
    stop_flow "ECO: no released scan flip-flop on $clock"
  }
  foreach other [dict get $scan_flops $clock] {
    set d [distance [inst_center $other] $here]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    stop_flow "ECO: no released scan flip-flop on $clock"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  dict set touched_nets [$chain_net getName] $chain_net
  [$inst findITerm SI] connect $chain_net
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  lappend chain_net_names [$chain_net getName] [[[$inst findITerm QN] getNet] getName]
  lappend chain_inserts [format "%s before %s, %.1f um" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "ECO: scan flip-flops stitched"
foreach line $chain_inserts {
  puts "  $line"
}

# timing of the new logic
# Repair may size and buffer the new cells and nets alone: every released cell and net is
# untouchable meanwhile, and the released cells stay locked while the new ones are legalized again.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set new_net_names [dict create]
foreach net [$block getNets] {
  set free 1
  foreach iterm [$net getITerms] {
    if {![dict exists $new_names [[$iterm getInst] getName]]} {
      set free 0
      break
    }
  }
  if {$free && [llength [$net getBTerms]] == 0} {
    dict set new_net_names [$net getName] 1
  } else {
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_insts $name]} {
    $inst setPlacementStatus [dict get $released_insts $name]
    $inst setDoNotTouch 0
  } elseif {![dict exists $new_names $name]} {
    lappend new_insts $inst
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {![dict exists $new_net_names [$net getName]] && ![dict exists $touched_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {![dict exists $released_insts [[$iterm getInst] getName]]} {
        dict set touched_nets [$net getName] $net
        break
      }
    }
  } elseif {[dict exists $new_net_names [$net getName]]} {
    dict set touched_nets [$net getName] $net
  }
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO: [llength $new_insts] cells after repair"
released_moves repair

# routing of the touched nets
# The bus plan's layer ranges are set again, and the chain links that the ECO made take the scan
# chains' range, since each is also a new flip-flop's functional net, which the plan's search of
# scan hops passes over.
source $flow_dir/bus_layers.tcl
set chain_nets [get_nets [lsort -unique $chain_net_names]]
if {[llength $chain_nets] != [llength [lsort -unique $chain_net_names]]} {
  stop_flow "ECO: chain links missing among the nets"
}
layout_route_on_layers $scan_layers $chain_nets
# Repair may have replaced some of the new nets, so each is looked up again by its name.
set touched {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route"
set touched_file [open $layout_dir/eco2_nets.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
global_route -end_incremental
released_moves "global routing"
layout_detailed_route [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
released_moves "detailed routing"

# fill, supplies and outputs
set filler_cells {}
foreach flavor $vt_flavors {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
check_placement -verbose
if {[llength [released_moves fill]]} {
  stop_flow "ECO: released cells moved"
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies
layout_check_routes $layout_dir/6_final.drc.rpt

write_stage 6_final
write_verilog $layout_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
check_constraints
set stage 6_final
source $flow_dir/stage_report.tcl
tee -file $layout_dir/6_final.wiring.rpt {check_wiring}
