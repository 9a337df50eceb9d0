# Procedures of the functional ECOs on a routed database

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

# No released cell may move. Each step that could move one is followed by this count.
proc released_moves {step} {
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $::released_places $name]
        && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $::released_places $name]} {
      lappend moved $name
    }
  }
  # A released cell that is gone, and that the ECO did not remove on purpose, counts as moved. Fill is
  # taken out and put back by the script itself.
  foreach name [dict keys $::released_places] {
    if {![dict exists $present $name] && ![dict exists $::removed_names $name] && ![string match FILLER_* $name]} {
      lappend moved $name
    }
  }
  puts "ECO: after $step, [llength $moved] released cells moved or gone [lrange $moved 0 9]"
  return $moved
}

# a new net, or a released one that the ECO connects to, routed again at the end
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

# where a new cell's released input stands, if that says where the cell belongs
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

# the clock port behind a net of the clock tree, through its buffers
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

# the root of a clock net: its port, or the clock gate that drives its tree
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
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

