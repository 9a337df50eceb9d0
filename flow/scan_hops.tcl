# Scan hops kept short after repair

# An SI pin is one more load on the functional net of the flip-flop before it, so repair can hang it
# on a buffer of the functional fan-out far away, or at the end of a chain of slew buffers, and the
# hop then runs out along a bus and back. Such an SI pin goes back onto the first net of its buffer
# tree with the same polarity. A buffer that drives only the SI pin and stands nearer to it than
# the tree's source was put there for hold and stays.
set ::scan_hop_detour 10.0

proc cell_distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

proc scan_hops_direct {} {
  global scan_hop_detour
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set net [$si getNet]
    set shared [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2}]
    set first_driver [$net getFirstOutput]
    if {$first_driver eq "NULL"} {
      continue
    }
    set root $net
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[regexp {^(BUF|CKBUF|HB)} $cell]} {
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        set inverted [expr {!$inverted}]
      } else {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      if {!$inverted} {
        set root $net
      }
    }
    set root_driver [$root getFirstOutput]
    set detour 0
    if {$root_driver ne "NULL"} {
      set detour [expr {[cell_distance $inst [$first_driver getInst]] > \
        [cell_distance $inst [$root_driver getInst]] + $scan_hop_detour}]
    }
    if {$root ne [$si getNet] && ($shared || $detour)} {
      $si disconnect
      $si connect $root
      incr moved
    }
  }
  puts "scan hops: $moved SI pins taken off functional buffers"
  remove_unloaded_repeaters
}

# A buffer or inverter that drove only SI pins that moved is left without loads, and goes.
proc remove_unloaded_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "scan hops: $removed repeaters without loads removed"
}
