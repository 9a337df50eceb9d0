# Clock arrival at the west and east port registers at CLOCK_ENDS_CORNER (slow or fast). CLOCK_ENDS_DELAY_EAST=N skews the tree in memory by N buffers ahead of the east port registers' clock pins.

source [file dirname [info script]]/check_common.tcl

proc give_up {detail} {
  result load 0 $detail
  puts "check_clock_ends: stopped before any measurement"
  exit 1
}

# corner
set corner [expr {[info exists ::env(CLOCK_ENDS_CORNER)] ? $::env(CLOCK_ENDS_CORNER) : ""}]
if {$corner ni {slow fast}} {
  give_up "CLOCK_ENDS_CORNER is '$corner', expected slow or fast"
}
set delay_stages [expr {[info exists ::env(CLOCK_ENDS_DELAY_EAST)] ? $::env(CLOCK_ENDS_DELAY_EAST) : 0}]
if {![string is integer -strict $delay_stages] || $delay_stages < 0} {
  give_up "CLOCK_ENDS_DELAY_EAST is '$delay_stages', expected a count of buffers"
}

# Each session loads the libraries of one corner only, as sign-off times them.
set lib_files {}
foreach vt $slow_lib_vts {
  foreach group $slow_lib_groups {
    set slow_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    lappend lib_files [expr {$corner eq "slow" ? $slow_file : [string map {_SS_ _FF_} $slow_file]}]
  }
}
lappend lib_files $platform_dir/lib/NLDM/$macro_master.lib
set odb_file $layout_dir/6_final.odb
set spef_file $layout_dir/6_final.spef
set sdc_file [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : ""}]
foreach file [list {*}$lib_files $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    give_up "$file not readable"
  }
}

foreach file $lib_files {
  read_liberty $file
}
read_db $odb_file
tee -variable sdc_output [list read_sdc $sdc_file]
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    give_up "constraints: $line"
  }
}
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]
set die [$block getDieArea]

# registered ports of the interface: base name, bits, clock
# out_ready (the skid buffer's load enable), ring_in_data (through the node's header logic) and the
# clock, reset and scan control inputs reach no register through buffers alone.
set registered_ports {
  pix_valid {1 clk}
  pix_data {12 clk}
  pix_sol {1 clk}
  pix_eol {1 clk}
  pix_sof {1 clk}
  pix_eof {1 clk}
  ring_in_valid {1 ring_clk}
  ft_in_valid {1 clk}
  ft_in_data {72 clk}
  scan_in {16 clk}
  out_valid {1 clk}
  out_last {1 clk}
  out_data {64 clk}
  ring_out_valid {1 ring_clk}
  ring_out_data {16 ring_clk}
  ft_out_valid {1 clk}
  ft_out_data {72 clk}
  scan_out {16 clk}
}
set unregistered_ports {clk rst_n ring_clk ring_rst_n scan_en scan_mode out_ready ring_in_data}
# The valid inputs pass the AND gate of their register's synchronous reset.
set reset_gated_ports {pix_valid ft_in_valid ring_in_valid}
# chain 15 holds the ring_clk flip-flops
set port_clock_exceptions {scan_in[15] ring_clk scan_out[15] ring_clk}

# The database escapes brackets in instance names and the timer does not.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# registers whose data or scan input the port reaches through buffers and inverters, and through
# one two-input AND gate where and_gates is 1
proc registers_after {net and_gates} {
  set found {}
  set nets [list [list $net $and_gates]]
  for {set i 0} {$i < [llength $nets] && $i < 256} {incr i} {
    lassign [lindex $nets $i] net allowed
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} {
          lappend found $inst
        }
      } elseif {[is_buffer $inst] || ($allowed > 0 && [regexp {^AND2x} [[$inst getMaster] getName]])} {
        set left [expr {[is_buffer $inst] ? $allowed : $allowed - 1}]
        foreach next [output_nets $inst] {
          lappend nets [list $next $left]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# register that drives the port through buffers and inverters
proc register_before {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![is_buffer $driver]} {
      return {}
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

# port registers by clock and edge
set port_registers [dict create]
set register_ports [dict create]
set expected_bits 0
set found_bits 0
set missing {}
set wrong_clock {}
set off_edge {}
set unexpected {}
set bits_seen [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  if {$base in $unregistered_ports} {
    continue
  }
  if {![dict exists $registered_ports $base]} {
    lappend unexpected $name
    continue
  }
  dict incr bits_seen $base
  set clock [lindex [dict get $registered_ports $base] 1]
  if {[dict exists $port_clock_exceptions $name]} {
    set clock [dict get $port_clock_exceptions $name]
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend off_edge $name
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set registers {}
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net [expr {$base in $reset_gated_ports}]]
  } else {
    set registers [register_before $net]
  }
  if {[llength $registers] == 0} {
    lappend missing $name
    continue
  }
  incr found_bits
  foreach inst $registers {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock} {
      lappend wrong_clock "$name ([$inst getName] on '$source')"
      continue
    }
    dict set port_registers $clock $edge [plain_name [$inst getName]] $inst
    dict lappend register_ports [plain_name [$inst getName]] $name
  }
}
dict for {base spec} $registered_ports {
  incr expected_bits [lindex $spec 0]
  set seen [expr {[dict exists $bits_seen $base] ? [dict get $bits_seen $base] : 0}]
  if {$seen != [lindex $spec 0]} {
    lappend missing "$base ($seen of [lindex $spec 0] bits in the layout)"
  }
}
set detail "$found_bits of $expected_bits registered port bits reach their registers"
foreach {label names} [list missing $missing "on another clock" $wrong_clock "off the short edges" $off_edge \
    "not in the interface" $unexpected] {
  if {[llength $names] > 0} {
    append detail ", $label [llength $names] ([lrange $names 0 4])"
  }
}
result ports [expr {$found_bits == $expected_bits && [llength [concat $missing $wrong_clock $off_edge $unexpected]] == 0}] $detail

# clock pins of the timer, by instance name
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [plain_name [get_full_name [get_cells -of_objects $pin]]] $pin
}

# skewed tree for the check's own test
# A chain of delay cells goes in front of the east port registers' clock pins on each leaf net. The
# parasitics of the new nets are not extracted, so the added delay is the cells' own and a little less
# than a routed chain would give.
if {$delay_stages > 0} {
  set delay_cell BUFx4_ASAP7_75t_R
  set leaf_pins [dict create]
  dict for {clock edges} $port_registers {
    if {[dict exists $edges east]} {
      dict for {name inst} [dict get $edges east] {
        dict lappend leaf_pins [[[$inst findITerm CLK] getNet] getName] [dict get $clock_pins $name]
      }
    }
  }
  # Each insertion drops the routed wires of the net it splits, as intended here.
  suppress_message GRT 1347
  set chain 0
  dict for {leaf pins} $leaf_pins {
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name clock_ends_delay_${chain}_$stage \
        -net_name clock_ends_delay_${chain}_$stage
    }
    incr chain
  }
  puts "skewed tree: $chain leaf nets of the east port registers, each with $delay_stages x $delay_cell"
}

# arrival, midway between early and late as the port budgets take it
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# The limit is the one that the constraints allow port registers against their mean: 5% of the
# period or 30 ps, whichever is smaller.
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  set untimed {}
  set figures [dict create]
  foreach edge {west east} {
    set times {}
    if {[dict exists $port_registers $clock $edge]} {
      dict for {name inst} [dict get $port_registers $clock $edge] {
        set time ""
        if {[dict exists $clock_pins $name]} {
          set time [arrival [dict get $clock_pins $name]]
        }
        puts [format "  %s %s %s %s ps, %s" $clock $edge $name [expr {$time eq "" ? "none" : [format %.1f $time]}] \
          [dict get $register_ports $name]]
        if {$time eq "" || $time <= 0.0} {
          lappend untimed $name
        } else {
          lappend times $time
        }
      }
    }
    set count [llength $times]
    if {$count == 0} {
      dict set figures $edge [dict create count 0 mean 0.0 min 0.0 max 0.0]
      continue
    }
    dict set figures $edge [dict create count $count mean [expr {[tcl::mathop::+ {*}$times] / $count}] \
      min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]]
  }
  set detail "$corner, [llength $untimed] port registers without a propagated clock arrival"
  if {[llength $untimed] > 0} {
    append detail " ([lrange $untimed 0 4])"
  }
  result ${clock}_timed [expr {[llength $untimed] == 0}] $detail

  set west [dict get $figures west]
  set east [dict get $figures east]
  set both [expr {[dict get $west count] > 0 && [dict get $east count] > 0}]
  set difference [expr {[dict get $east mean] - [dict get $west mean]}]
  result ${clock}_ends [expr {$both && abs($difference) <= $limit}] [format \
    "%s, mean arrival west %.1f ps (%d registers), east %.1f ps (%d registers), east minus west %+.1f ps, at most %.1f ps apart" \
    $corner [dict get $west mean] [dict get $west count] [dict get $east mean] [dict get $east count] $difference $limit]

  foreach edge {west east} {
    set figure [dict get $figures $edge]
    set spread [expr {[dict get $figure max] - [dict get $figure min]}]
    result ${clock}_${edge}_spread [expr {[dict get $figure count] > 0 && $spread <= $limit}] [format \
      "%s, %d registers from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, at most %.1f ps" \
      $corner [dict get $figure count] [dict get $figure min] [dict get $figure max] [dict get $figure mean] $spread $limit]
  }
}

puts "check_clock_ends $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
