# SRAM pin access for the detailed router

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set access_half_width [expr {round(0.012 * $dbu)}]
set access_cut_offset [expr {round(0.096 * $dbu)}]
set access_pad_near [expr {round(0.023 * $dbu)}]
set access_pad_far [expr {round(0.061 * $dbu)}]
set access_keepout [expr {round(0.048 * $dbu)}]

# The router reaches a turned SRAM's 24 nm M4 pins only along M4, through the macro's own
# obstruction, and leaves two or three shorts or spacing faults at every pin. So each pin gets a
# fixed access instead: an M4 stub as wide as the pin and a via to an M5 pad beyond the macro
# edge. The router sees a port on the pad, and flow/sram_access.py puts the pin back in the DEF
# with its stub. M4 blockages over the stub and pad keep the router's own M4 away, since the
# stub grows to wherever the router ends on the pad.
proc swap_sram_pins_for_ports {map_file} {
  global block tech macro_master access_half_width access_cut_offset access_pad_near access_pad_far access_keepout
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set map [open $map_file w]
  set ::sram_access_blockages {}
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set box [$inst getBBox]
    set upward [expr {([$box yMin] + [$box yMax]) / 2 < $core_middle}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      # an output that nothing reads needs no access
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {$upward} {
        set y [expr {[$pin yMin] + $access_cut_offset}]
        set pad [list [expr {$y - $access_pad_near}] [expr {$y + $access_pad_far}]]
        set stub [list [$pin yMin] [expr {$y + $access_pad_far + 2 * $access_keepout}]]
      } else {
        set y [expr {[$pin yMax] - $access_cut_offset}]
        set pad [list [expr {$y - $access_pad_far}] [expr {$y + $access_pad_near}]]
        set stub [list [expr {$y - $access_pad_far - 2 * $access_keepout}] [$pin yMax]]
      }
      set name sram_access_$index
      set io [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
      puts $map "$name [$inst getName] [[$iterm getMTerm] getName] $x $y [expr {$upward ? "up" : "down"}]"
      $iterm disconnect
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType $io
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m5 [expr {$x - $access_half_width}] [lindex $pad 0] [expr {$x + $access_half_width}] [lindex $pad 1]
      $bpin setPlacementStatus FIRM
      lappend ::sram_access_blockages [odb::dbObstruction_create $block $m4 [expr {$x - $access_keepout}] [lindex $stub 0] [expr {$x + $access_keepout}] [lindex $stub 1]]
      incr index
    }
  }
  close $map
  puts "sram access: $index pins swapped for ports"
}

# The blockages go again before the DEF is written.
proc remove_sram_access_blockages {} {
  foreach obstruction $::sram_access_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "sram access: [llength $::sram_access_blockages] blockages removed"
}
