# ECO 1 on the released routed database: STATUS.overrun
#
# The cells come from the patched RTL's synthesis (eco_cells.tcl, written by eco1_cones.py): the cones
# of the new registers, joined to the released nets that compute the same signals. The one released
# register whose function changes, the ring node's output bit 4, gets its new term through an OR in
# front of its D pin. Every released cell keeps its place, and only the touched nets are routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set eco_dir $::env(ECO_LAYOUT_DIR)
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

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    stop_flow "ECO: no instance $name in the released database"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A released net and the copies of it that buffers and inverter pairs make further down its tree,
# each with where its driver stands.
proc net_copies {net} {
  set copies {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] && [llength $copies] < 400} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {!$inverted} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend copies [list $net [inst_center [$driver getInst]]]
      } else {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend copies [list $net [list [$box xMin] [$box yMin]]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater_cell $inst]} {
        continue
      }
      set flips [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flips}]]
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {net location} {
  set best $net
  set best_distance 1e30
  foreach copy [net_copies $net] {
    set d [distance [lindex $copy 1] $location]
    if {$d < $best_distance} {
      set best [lindex $copy 0]
      set best_distance $d
    }
  }
  return $best
}

# the released net behind a leaf of the cone file
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    register - released {
      set iterm [[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]]
      set net [$iterm getNet]
    }
    port {
      # A port's own net reaches only its input buffer, so the buffer's output is read.
      set bterm [$block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL"} {
        stop_flow "ECO: no port [lindex $leaf 1]"
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || ![is_repeater_cell [[lindex $loads 0] getInst]]} {
        stop_flow "ECO: port [lindex $leaf 1] has no single input buffer"
      }
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    default {
      stop_flow "ECO: leaf $leaf has no released net"
    }
  }
  if {$net eq "NULL"} {
    stop_flow "ECO: leaf $leaf is not connected"
  }
  return $net
}

# new cells
# Every released instance is counted first, so that what the ECO adds can be told apart.
set released_insts [dict create]
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
  dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# No released cell may move. Each step that could move one is followed by this count.
proc released_moves {step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_places $name]
        && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $::released_places $name]} {
      lappend moved $name
    }
  }
  puts "ECO: after $step, [llength $moved] released cells moved [lrange $moved 0 9]"
  return $moved
}
remove_fillers
global_route -start_incremental

set new_insts {}
set pending_leaves {}
set touched_nets [dict create]
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $name]]
    $net setSigType SIGNAL
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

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

# ring node output bit 4
# The released D logic gives 0 in this bit for a read of STATUS, so an OR with the new read term
# leaves every other access as it was. The term uses the overrun flag's next value, as the access
# response does, and not the seen flip-flop's D, which the ring reset gates.
proc term_cell {name master_name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] [escaped $name]]
  lappend ::new_insts $inst
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_flow "ECO: $master_name has no pin $pin"
    }
    if {[lindex $reference 0] eq "net"} {
      $iterm connect [new_net [lindex $reference 1]]
    } else {
      lappend ::pending_leaves [list $iterm $reference]
    }
  }
  return $inst
}

set address {u_ring_node.access_address[%d]$_DFFE_PP_}
term_cell u_ring_node.eco1_gate_own NOR2x1_ASAP7_75t_R [list \
  A {register {u_ring_node.expect_data$_DFFE_PP_} QN} B {register {u_ring_node.own_packet$_DFFE_PP_} QN} \
  Y {net u_ring_node.eco1_own}]
term_cell u_ring_node.eco1_gate_address_low AND4x1_ASAP7_75t_R [list \
  A [list register [format $address 0] QN] B [list register [format $address 1] QN] \
  C [list register [format $address 2] QN] D [list register [format $address 3] QN] Y {net u_ring_node.eco1_address_low}]
term_cell u_ring_node.eco1_gate_address_high AND3x1_ASAP7_75t_R [list \
  A [list register [format $address 5] QN] B [list register [format $address 6] QN] \
  C [list register [format $address 7] QN] Y {net u_ring_node.eco1_address_high}]
term_cell u_ring_node.eco1_gate_address_bit INVx1_ASAP7_75t_R [list \
  A [list register [format $address 4] QN] Y {net u_ring_node.eco1_address_bit}]
term_cell u_ring_node.eco1_gate_status_read AND5x1_ASAP7_75t_R [list \
  A {net u_ring_node.eco1_own} B {net u_ring_node.eco1_address_low} C {net u_ring_node.eco1_address_high} \
  D {net u_ring_node.eco1_address_bit} E {port ring_in_valid} Y {net u_ring_node.eco1_status_read}]
term_cell u_ring_node.eco1_gate_data_low INVx1_ASAP7_75t_R [list \
  A {port {ring_in_data[4]}} Y {net u_ring_node.eco1_data_low}]
term_cell u_ring_node.eco1_gate_clear NOR2x1_ASAP7_75t_R [list \
  A {register {u_ring_node.access_write$_DFFE_PP_} QN} B {net u_ring_node.eco1_data_low} Y {net u_ring_node.eco1_clear}]
term_cell u_ring_node.eco1_gate_kept NOR2x1_ASAP7_75t_R [list \
  A {net u_regs.eco1_overrun_seen_qn} B {net u_ring_node.eco1_clear} Y {net u_ring_node.eco1_kept}]
term_cell u_ring_node.eco1_gate_arrived NOR2x1_ASAP7_75t_R [list \
  A {register {u_regs.status_loaded$_DFF_P_} QN} B {net u_regs.eco1_status_copy_overrun_qn} \
  Y {net u_ring_node.eco1_arrived}]
term_cell u_ring_node.eco1_gate_overrun_next OR2x2_ASAP7_75t_R [list \
  A {net u_ring_node.eco1_kept} B {net u_ring_node.eco1_arrived} Y {net u_ring_node.eco1_overrun_next}]
term_cell u_ring_node.eco1_gate_overrun_read AND2x2_ASAP7_75t_R [list \
  A {net u_ring_node.eco1_status_read} B {net u_ring_node.eco1_overrun_next} Y {net u_ring_node.eco1_overrun_read}]

set ring_register [find_inst {u_ring_node.ring_out_data[4]$_DFFE_PP_}]
set ring_d [$ring_register findITerm D]
set released_d_net [$ring_d getNet]
dict set touched_nets [$released_d_net getName] $released_d_net
$ring_d disconnect
set ring_or [term_cell u_ring_node.eco1_gate_data_4 OR2x2_ASAP7_75t_R [list \
  B {net u_ring_node.eco1_overrun_read} Y {net u_ring_node.eco1_data_4}]]
[$ring_or findITerm A] connect $released_d_net
$ring_d connect [new_net u_ring_node.eco1_data_4]
puts "ECO: [llength $new_insts] cells created, [llength $pending_leaves] pins to join to released nets"

# placement
# Each new cell starts at the mean place of the released registers that it reads, and of the
# released gates with few loads. Gates with many loads (the resets, scan_mode) say nothing of
# where a reader stands. Cells that read only new nets take the mean of their new neighbours.
set fanout_limit 8
proc leaf_anchor {leaf} {
  set kind [lindex $leaf 0]
  if {$kind in {register released}} {
    set inst [find_inst [lindex $leaf 1]]
    set net [[$inst findITerm [lindex $leaf 2]] getNet]
    if {$kind eq "register" || $net ne "NULL" && [$net getITermCount] <= $::fanout_limit} {
      return [inst_center $inst]
    }
  }
  return ""
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set places [dict create]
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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${unit}eco1_buffer_$buffer_count]
  set buffered [new_net ${unit}eco1_buffered_$buffer_count]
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
proc clock_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater_cell $inst]} {
      return ""
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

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
    dict set scan_flops clock_of [$clock_net getName] [clock_source $clock_net]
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
set touched_file [open $layout_dir/eco1_nets.txt w]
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
