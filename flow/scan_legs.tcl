# Scan legs behind repeaters, kept off functional and bus nets

# A hold or rebuffering repeater that drives nothing but the way to one SI pin hangs on the net of
# the flip-flop before it, as one more load. Repair places it near the SI pin, so the net runs out to
# it on the net's own layers: on a bus net those of the bus, elsewhere what the router picks, which
# was M6 for the three scan legs that failed the bus plan's scan row on the thirty-first full pass
# (10.8 to 35.0 um each). The first repeater of such a chain goes beside the net's driver, so that
# the branch stays a pin-access stub and the leg itself lies on a net of its own, which takes the
# scan chains' layers (bus_layers.tcl). Detailed placement then legalizes it. The total length of
# the hop, and so its hold delay, stays about the same; the ECO stage repairs what moves.
set ::scan_leg_pull_um 4.0

proc scan_leg_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_legs_pull {} {
  set block [ord::get_db_block]
  set limit [expr {round($::scan_leg_pull_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  set longest 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [set net [$si getNet]] eq "NULL"} {
      continue
    }
    # back from the SI pin along nets that carry nothing else, through repeaters
    set head "NULL"
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater_cell [$driver getInst]]} {
        break
      }
      set head [$driver getInst]
      set input [scan_leg_input $head]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        set head "NULL"
        break
      }
    }
    # Only a chain that starts on a net with other loads is a branch of that net.
    if {$head eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [$head isFixed]} {
      continue
    }
    lassign [[$source getInst] getLocation] source_x source_y
    lassign [$head getLocation] head_x head_y
    set distance [expr {abs($head_x - $source_x) + abs($head_y - $source_y)}]
    if {$distance > $limit} {
      $head setLocation $source_x $source_y
      incr moved
      set longest [expr {max($longest, $distance)}]
    }
  }
  puts [format "scan legs: %d repeaters moved beside the driver of their net, the farthest %.1f um away" \
    $moved [expr {$longest / double([$block getDbUnitsPerMicron])}]]
}

# Scan legs behind functional repeaters, and SI pins far out on a bus net
# Hold repair may put an SI pin, or the repeaters in front of it, behind hold buffers that also drive
# functional loads: the hop's way back to its flip-flop then runs along functional wire, which the
# scan chains' layers do not govern (a 12.2 um run on M5 from u_vlift.out_low[2] to its functional
# hold buffers in a trial of the SRAM lead). And where the stitch left a hop from a bus register
# longer than its reach (scan_chains.txt lists them), an SI pin with no repeater in front of it hangs
# on the bus net itself, which keeps to the bus's layers (u_feedthrough._0079_, 14.6 um on M6 in that
# trial, once hold repair no longer buffered the hop). Where the SI pin, or the functional repeater
# that the leg hangs on, stands farther than the reach from the flip-flop, the leg is taken onto the
# flip-flop's own net: a repeater chain that carries nothing but the leg is reconnected there, and an
# SI pin without one gets a buffer of its own beside the flip-flop. scan_legs_pull then puts the
# chain's head beside the flip-flop, so that the leg lies on nets of its own, which take the scan
# chains' layers. The ECO stage repairs the shift-mode hold that this moves.
set ::scan_leg_buffer_master BUFx2_ASAP7_75t_R
set ::scan_leg_inverter_master INVx2_ASAP7_75t_R
set ::scan_leg_count 0
# An SI pin far out on a functional net that is no bus also gets a buffer of its own where the settings
# ask for it: the router may take such a net up to M5 or M6 on the way north or south to the pin (the
# 1.25 GHz grade, 9.6 um on M5 from u_regs.status_copy[3] to status_copy[26]). The release's layouts
# were routed without it.
set ::scan_leg_buffer_functional $scan_leg_buffer_functional

proc scan_leg_inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_leg_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

proc scan_leg_buffer {root si source {master ""}} {
  set block [ord::get_db_block]
  set name scan_leg_$::scan_leg_count
  incr ::scan_leg_count
  if {$master eq ""} {
    set master $::scan_leg_buffer_master
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $si disconnect
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $si connect $net
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  # Timing repair removes buffers that no timed path needs; the leg's own net needs this one.
  set_dont_touch [get_cells $name]
}

proc scan_legs_split {} {
  global assigned scan_layers
  set block [ord::get_db_block]
  set reach [expr {round($::scan_bus_reach * [$block getDbUnitsPerMicron])}]
  set rehung 0
  set buffered 0
  set inverted_legs 0
  set legs {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [set net [$si getNet]] eq "NULL"} {
      continue
    }
    # the repeaters in front of the SI pin that carry nothing else
    set head "NULL"
    set leg_input $si
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater_cell [$driver getInst]]} {
        break
      }
      set head [$driver getInst]
      set leg_input [scan_leg_input $head]
      if {$leg_input eq "NULL" || [set net [$leg_input getNet]] eq "NULL"} {
        break
      }
    }
    if {$leg_input eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    # back from the net that the leg hangs on, through repeaters, to the last net of the same polarity
    set shared $net
    set root $net
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater_cell [$driver getInst]]} {
        break
      }
      if {[scan_leg_inverting [$driver getInst]]} {
        set inverted [expr {!$inverted}]
      }
      set input [scan_leg_input [$driver getInst]]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        break
      }
      if {!$inverted} {
        set root $net
      }
    }
    set flop_net $net
    set source [$root getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    # The leg reaches out as far as its SI pin, or as far as the functional repeater that it hangs on.
    set far [expr {[scan_leg_distance [$source getInst] $inst] > $reach}]
    if {$root ne $shared && [scan_leg_distance [$source getInst] [[$shared getFirstOutput] getInst]] > $reach} {
      set far 1
    }
    if {!$far} {
      continue
    }
    set on_bus [expr {[dict exists $assigned [$root getName]] && [dict get $assigned [$root getName]] ne $scan_layers}]
    if {$root ne $shared && $head ne "NULL"} {
      $leg_input disconnect
      $leg_input connect $root
      incr rehung
      lappend legs "[$head getName] onto [$root getName]"
    } elseif {$root ne $shared || ($head eq "NULL" && ($on_bus || $::scan_leg_buffer_functional))} {
      scan_leg_buffer $root $si [$source getInst]
      incr buffered
      lappend legs "[$inst getName]/SI onto [$root getName]"
    } elseif {$head ne "NULL" && $inverted && $::scan_leg_buffer_functional
              && [set flop_driver [$flop_net getFirstOutput]] ne "NULL"} {
      # The chain hangs on a net that an inverting repeater drives from the flip-flop's own net, which
      # has the other polarity, so it takes that net through an inverter of its own.
      scan_leg_buffer $flop_net $leg_input [$flop_driver getInst] $::scan_leg_inverter_master
      incr inverted_legs
      lappend legs "[$head getName] onto [$flop_net getName] through an inverter"
    }
  }
  puts "scan legs: $rehung repeater chains taken off functional repeaters, $buffered SI pins given a buffer of their own,\
    $inverted_legs chains given an inverter of their own"
  foreach leg $legs {
    puts "scan legs:   $leg"
  }
}
