# Scan flip-flops in place of plain ones, names kept

set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [$block findNet $scan_enable_port]
if {$scan_net eq "NULL"} {
  stop_flow "no net on port $scan_enable_port"
}

set swapped 0
set inverted 0
set asynchronous {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge negated drive flavor]} {
    if {[$master isSequential] && [string match DFF* $master_name]} {
      lappend asynchronous [$inst getName]
    } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
      stop_flow "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  # The Q-output flops have no scan twin with Q, so their output gets an inverter.
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    stop_flow "no scan twin for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set output_net [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_net
  if {$negated eq "N"} {
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
  } else {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_$flavor]
    set negated_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $negated_net
    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_q]
    [$inverter findITerm A] connect $negated_net
    if {$output_net ne "NULL"} {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted of them with an output inverter"
puts "scan swap: [llength $asynchronous] asynchronous-reset flops kept: [lsort $asynchronous]"
if {$swapped == 0} {
  stop_flow "no flop was swapped for a scan flop"
}
if {[llength $asynchronous] > $reset_sync_flop_limit} {
  stop_flow "[llength $asynchronous] flops without a scan twin, more than the reset synchronizers hold"
}
