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
