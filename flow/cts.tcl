# Clock tree stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/trace.tcl

read_db $layout_dir/3_place.odb
read_constraints $::env(FUNC_SDC)
define_scenes
set_dont_use $dont_use_cells
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
layout_crosstalk_repair_off

# The platform prices clock wires at 51 ohm/um, but the tree runs on M5 and above.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set channel_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# port buffers
# Sign-off wants a buffer at every port that switches, and placement leaves some ports wired
# straight to logic (out_ready, the scan inputs).
buffer_ports -inputs -outputs

# The resets reach only the synchronizers' asynchronous clears, which buffer_ports leaves alone, and
# a repair buffer stood behind them only by chance (none behind ring_rst_n in the twenty-fourth pass).
foreach port {rst_n ring_rst_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop_flow "no net on port $port"
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] -buffer_name ${port}_buffer \
    -net_name ${port}_buffered
}
# Timing repair removes buffers that no path needs, and these two stand on no timed path.
set_dont_touch [get_cells {rst_n_buffer* ring_rst_n_buffer*}]

# The feedthrough's output buffers stand beside the last station rather than at the pins, so that
# the run to the east edge lies on the port's net, which keeps to M6, and not on the way into a
# buffer's pin, which may leave its layers.
set moved_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match ft_out_* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    stop_flow "[$bterm getName] has no output buffer"
  }
  set buffer [$driver getInst]
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$source ne "NULL"} {
    $buffer setLocation {*}[[$source getInst] getLocation]
    incr moved_buffers
  }
}
puts "port buffers: $moved_buffers feedthrough output buffers beside the last station"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers beside them, which costs hold buffers at every SRAM input. They are hung on the
# register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    stop_flow "[$inst getName] is not clocked by clk"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}

# clk trunk
# A buffered binary trunk runs along the middle of the channel, from the root at the west end
# through one centre buffer out to eight taps, so that every tap lies the same wire length
# from the root. Every register and clock gate is hung on the tap above its column.
proc trunk_buffer {name x y input_net} {
  global block dbu clock_trunk_buffer trunk_nets
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_nets $output_net
  return $output_net
}

set clock_trunk_levels 3
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_layers M5-M6
set trunk_nets {}
set root_net [trunk_buffer clock_trunk_root [expr {$core_llx + 2.0}] $channel_y $clock_net]
set feed_net [trunk_buffer clock_trunk_feed [expr {$core_llx + $core_width / 4}] $channel_y $root_net]
set level_nets [list [trunk_buffer clock_trunk_centre [expr {$core_llx + $core_width / 2}] $channel_y $feed_net]]
for {set level 1} {$level <= $clock_trunk_levels} {incr level} {
  set branch_count [expr {1 << $level}]
  set next_nets {}
  for {set branch 0} {$branch < $branch_count} {incr branch} {
    set x [expr {$core_llx + (2 * $branch + 1) * $core_width / (2 * $branch_count)}]
    lappend next_nets [trunk_buffer clock_trunk_${level}_$branch $x $channel_y [lindex $level_nets [expr {$branch / 2}]]]
  }
  set level_nets $next_nets
}
set tap_nets $level_nets
set tap_count [llength $tap_nets]
set tap_buffers [lmap net $tap_nets {[$net getFirstOutput] getInst}]

set tap_width [expr {$core_width / $tap_count}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]]} {
    continue
  }
  set x [lindex [pin_location $iterm] 0]
  set tap [expr {min($tap_count - 1, max(0, int(($x - $core_llx) / $tap_width)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
}

# The trunk's own rule doubles width and spacing, which halves the resistance of its long runs
# and keeps neighbours off them.
create_ndr -name clock_trunk -width {M1:M4 *1 M5:M6 *2 M7:Pad *1} -spacing {M1:M4 *1 M5:M6 *2 M7:Pad *1}
foreach net $trunk_nets {
  layout_route_on_layers $clock_trunk_layers [get_nets [$net getName]]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]
puts "clock trunk: $tap_count taps, [llength $trunk_nets] buffers, [llength $gated_nets] gated branches"

# trees below the gates and taps
# The builder balances only inside each net that it is given. The trees behind the clock gates
# (and ring_clk) are built first, so that the taps' trees, built after them, see the delay behind
# each gate and drive the gate that much earlier than the registers beside it. Built in one call,
# the gated registers came about 180 ps after the ungated ones.
set clock_max_skew 30
set clock_max_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set gated_names [lmap net [concat $gated_nets [list $ring_net]] {$net getName}]
layout_clock_tree_synthesis [list -clk_nets $gated_names -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size] \
  $clock_max_skew $clock_max_slew
set tap_names [lmap net $tap_nets {$net getName}]
layout_clock_tree_synthesis [list -clk_nets $tap_names -root_buf $clock_trunk_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size] $clock_max_skew $clock_max_slew
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
layout_repair_clock_tree $clock_max_skew

# tap delays
# A tap whose tree holds a large gated branch comes up to 80 ps later than one with only
# ungated registers. Each earlier tap gets a chain of buffers right behind the tap buffer, so
# that the mean arrival at its registers meets the latest tap's at both corners (late arrivals
# at the slow corner, early ones at the fast). The first buffer of a chain takes over the tap's
# load and is one of the strong kinds. The delay that each kind adds, first or inside a chain,
# is measured once on the earliest tap, and each chain is then made up from them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc registers_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[is_register $inst]} {
          lappend pins [get_pins [escaped [$inst getName]]/[[$iterm getMTerm] getName]]
        } elseif {![[$inst getMaster] isBlock]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# mean late and early arrival
proc mean_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

proc tap_means {} {
  global tap_pins
  estimate_parasitics -placement
  return [lmap pins $tap_pins {mean_arrival $pins}]
}

proc format_means {means} {
  return [join [lmap mean $means {format %.1f/%.1f {*}$mean}]]
}

proc pad_tap {tap master_name} {
  global block pad_count
  set tap_net [[$tap findITerm Y] getNet]
  set name clock_trunk_pad_$pad_count
  incr pad_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $pad_net
    }
  }
  [$pad findITerm A] connect $tap_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}[$tap getLocation]
  $pad setPlacementStatus PLACED
}

proc unpad_tap {tap} {
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set pad_net [[$pad findITerm Y] getNet]
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

# Delay that each kind adds behind a tap, late and early
proc probe_delays {tap index masters} {
  set before [lindex [tap_means] $index]
  set delays [dict create]
  foreach master $masters {
    pad_tap $tap $master
    set after [lindex [tap_means] $index]
    dict set delays $master [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
    unpad_tap $tap
  }
  return $delays
}

# Chain whose late and early delays together come nearest to those wanted: a first cell of
# first_kinds, whole cells of the slowest kind, and up to two cells of any kind. The chain is
# empty where none comes nearer than no chain at all.
proc pad_chain {late early first_kinds} {
  global inner_delays
  set slowest [lindex [lsort -real -decreasing -stride 2 -index {1 0} $inner_delays] 0]
  set slowest_late [lindex [dict get $inner_delays $slowest] 0]
  set kinds [dict keys $inner_delays]
  set tails [list {}]
  foreach first $kinds {
    lappend tails [list $first]
    foreach second $kinds {
      lappend tails [list $first $second]
    }
  }
  set best {}
  set best_error [expr {abs($late) + abs($early)}]
  dict for {first first_delays} $first_kinds {
    lassign $first_delays first_late first_early
    set whole [expr {max(0, int(($late - $first_late) / $slowest_late))}]
    for {set count [expr {max(0, $whole - 1)}]} {$count <= $whole} {incr count} {
      foreach tail $tails {
        set chain [concat [list $first] [lrepeat $count $slowest] $tail]
        set sum_late $first_late
        set sum_early $first_early
        foreach master [lrange $chain 1 end] {
          lassign [dict get $inner_delays $master] master_late master_early
          set sum_late [expr {$sum_late + $master_late}]
          set sum_early [expr {$sum_early + $master_early}]
        }
        set error [expr {abs($late - $sum_late) + abs($early - $sum_early)}]
        if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && [llength $chain] < [llength $best])} {
          set best $chain
          set best_error $error
        }
      }
    }
  }
  return $best
}

set tap_pins [lmap net $tap_nets {registers_below $net}]
foreach net $tap_nets pins $tap_pins {
  if {[llength $pins] == 0} {
    stop_flow "no registers below [$net getName]"
  }
}
set first_masters {
  BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
}
set inner_masters {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
}
set pad_count 0
set means [tap_means]
puts "tap arrivals before, late/early: [format_means $means]"
set lates [lmap mean $means {lindex $mean 0}]
set reference [lsearch -real $lates [tcl::mathfunc::max {*}$lates]]
lassign [lindex $means $reference] target_late target_early

set probe [lsearch -real $lates [tcl::mathfunc::min {*}$lates]]
set probe_tap [lindex $tap_buffers $probe]
set first_delays [probe_delays $probe_tap $probe $first_masters]
pad_tap $probe_tap $clock_trunk_buffer
set inner_delays [probe_delays $probe_tap $probe $inner_masters]
unpad_tap $probe_tap
puts "delay of a first buffer: [dict map {master delays} $first_delays {format %.1f/%.1f {*}$delays}]"
puts "delay inside a chain: [dict map {master delays} $inner_delays {format %.1f/%.1f {*}$delays}]"

foreach tap $tap_buffers mean $means {
  lassign $mean late early
  foreach master [pad_chain [expr {$target_late - $late}] [expr {$target_early - $early}] $first_delays] {
    pad_tap $tap $master
  }
}
set means [tap_means]
puts "tap arrivals after, late/early: [format_means $means], $pad_count buffers"

# SRAMs onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of the nearest ungated
# register, fed from the same net, so that it sees the arrival of the flip-flops that launch
# into it. Hung on the leaf net itself, the SRAM's pin load slowed the edges of its registers.
# The pin takes 25 fF, so the buffer is as strong as the trunk's to keep its edge under the slew
# limit.
proc behind_gate {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc pad_in_front {load master_name} {
  global block pad_count
  set input [$load findITerm A]
  set feed_net [$input getNet]
  set name clock_trunk_pad_$pad_count
  incr pad_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $input disconnect
  $input connect $pad_net
  [$pad findITerm A] connect $feed_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}[$load getLocation]
  $pad setPlacementStatus PLACED
}

set ungated_flops {}
set clock_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source $clock_pin] ne "clk"} {
    continue
  }
  lappend clock_flops [list [get_pins [escaped [$inst getName]]/CLK] {*}[pin_location $clock_pin]]
  if {![behind_gate $clock_pin]} {
    lappend ungated_flops [list $clock_pin {*}[pin_location $clock_pin]]
  }
}

# The buffer hangs one level above the leaf buffer (never on the trunk itself), which leaves it
# early enough for a chain to bring it to the mean arrival of the registers within 20 um of the
# pin. Where there are fewer than ten of those, the registers of the leaf net stand in for them.
set sram_clock_buffer $clock_trunk_buffer
set sram_reach 20.0
set sram_least_neighbours 10
set sram_buffers {}
foreach sram_pin $sram_pins {
  lassign [pin_location $sram_pin] sram_x sram_y
  set best ""
  set best_distance 1e9
  foreach entry $ungated_flops {
    lassign $entry clock_pin x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_pin
    }
  }
  if {$best eq ""} {
    stop_flow "no register leaf net for [[$sram_pin getInst] getName]"
  }
  set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set feed_driver [[$feed_net getFirstOutput] getInst]
  if {![string match clock_trunk_* [$feed_driver getName]] && [$feed_driver findITerm A] ne "NULL"} {
    set feed_net [[$feed_driver findITerm A] getNet]
  }
  set name [string map {. _} [[$sram_pin getInst] getName]_clock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  $buffer setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set neighbours {}
  foreach entry $clock_flops {
    lassign $entry pin x y
    if {abs($x - $sram_x) + abs($y - $sram_y) < $sram_reach} {
      lappend neighbours $pin
    }
  }
  if {[llength $neighbours] < $sram_least_neighbours} {
    set neighbours [registers_below [$best getNet]]
  }
  lappend sram_buffers [list $buffer $sram_pin $neighbours]
  puts [format "sram clock: %s fed from %s (%.1f um from the nearest ungated register)" $name [$feed_net getName] $best_distance]
}

estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry buffer sram_pin neighbours
  set sram_clock [get_pins [escaped [[$sram_pin getInst] getName]]/[[$sram_pin getMTerm] getName]]
  lassign [mean_arrival $neighbours] neighbour_late neighbour_early
  set late [expr {$neighbour_late - [get_property $sram_clock arrival_max_rise]}]
  set early [expr {$neighbour_early - [get_property $sram_clock arrival_min_rise]}]
  set chain [pad_chain $late $early $inner_delays]
  foreach master $chain {
    pad_in_front $buffer $master
  }
  puts [format "sram clock: %s %.1f/%.1f ps before %d registers, %d buffers in front" [$buffer getName] $late $early \
    [llength $neighbours] [llength $chain]]
}

# SRAM lead
# The SRAM's hold time (50 ps in its view, derated 10%) is far longer than a register's. At its
# neighbours' arrival, up to 70 of an SRAM's 74 inputs had less hold slack than the repair's 8 ps
# margin, the worst 24 ps short of zero, and the repair put about 1,400 hold buffers into the 2.5 um
# in front of the two macro rows' pin edges, over ten times as many as in any other band as deep
# (thirty-second pass). Those rows are where global routing overflowed. Each SRAM is therefore
# clocked early by what its inputs' hold asks, as far as their setup allows. Its read data then
# leave early too, which their setup gains and their hold (over 130 ps) can spare.
#
# Hold binds at the fast corner and a chain matches two corners at once, so the SRAM is stepped
# earlier by measurement until the worst hold slack at its inputs reaches the goal: first the chain
# in front of its clock buffer comes out, one buffer a step; then the clock buffer moves beside the
# driver of its feed net, so that it drives the run to the SRAM itself; then it is fed one level
# further up the tree, never from the trunk, again beside the new driver. Standing there, it loads
# the upper net with one input pin and no long wire, which keeps the registers below that net where
# they were. A step that leaves the inputs less setup slack than the reserve, or puts the SRAM more
# than the limit ahead of its registers at the fast corner, is taken back.
set sram_hold_goal 12.0
set sram_setup_reserve 100.0
set sram_early_limit 60.0
set sram_lead_steps 8

proc sram_input_slacks {sram} {
  set hold_min 1e9
  set setup_min 1e9
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [escaped [$sram getName]]/[escaped [$mterm getName]]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $hold] && $hold < $hold_min} {
      set hold_min $hold
    }
    if {[string is double -strict $setup] && $setup < $setup_min} {
      set setup_min $setup
    }
  }
  return [list $hold_min $setup_min]
}

proc sram_early_lead {sram_pin neighbours} {
  set sram_clock [get_pins [escaped [[$sram_pin getInst] getName]]/[[$sram_pin getMTerm] getName]]
  return [expr {[lindex [mean_arrival $neighbours] 1] - [get_property $sram_clock arrival_min_rise]}]
}

# One step earlier; returns what takes it back, or nothing where no step is left.
proc sram_step {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  set place [$buffer getLocation]
  if {[string match clock_trunk_pad_* [$driver getName]] && [llength [$net getITerms]] == 2} {
    set master [[$driver getMaster] getName]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [list pad $master]
  }
  if {$place ne [$driver getLocation]} {
    $buffer setLocation {*}[$driver getLocation]
    return [list move $net $place]
  }
  if {![string match clock_trunk_* [$driver getName]] && [$driver findITerm A] ne "NULL"} {
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    $buffer setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
    return [list raise $net $place]
  }
  return {}
}

proc sram_unstep {buffer undo} {
  lassign $undo kind value place
  if {$kind eq "pad"} {
    pad_in_front $buffer $value
    return
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $value
  $buffer setLocation {*}$place
}

foreach entry $sram_buffers {
  lassign $entry buffer sram_pin neighbours
  set sram [$sram_pin getInst]
  estimate_parasitics -placement
  lassign [sram_input_slacks $sram] first_hold first_setup
  set steps {}
  for {set step 0} {$step < $sram_lead_steps} {incr step} {
    lassign [sram_input_slacks $sram] hold_min setup_min
    if {$hold_min >= $sram_hold_goal} {
      break
    }
    set undo [sram_step $buffer]
    if {[llength $undo] == 0} {
      break
    }
    estimate_parasitics -placement
    lassign [sram_input_slacks $sram] next_hold next_setup
    if {$next_setup < $sram_setup_reserve || [sram_early_lead $sram_pin $neighbours] > $sram_early_limit} {
      sram_unstep $buffer $undo
      estimate_parasitics -placement
      lappend steps "[lindex $undo 0] taken back"
      break
    }
    lappend steps [lindex $undo 0]
  }
  lassign [sram_input_slacks $sram] hold_min setup_min
  puts [format "sram lead: %s %.1f ps ahead of its registers at the fast corner, input hold %.1f -> %.1f ps, setup %.1f -> %.1f ps (steps: %s)" \
    [$buffer getName] [sram_early_lead $sram_pin $neighbours] $first_hold $hold_min $first_setup $setup_min \
    [expr {[llength $steps] ? [join $steps {, }] : "none"}]]
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_pad* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
add_shift_mode
estimate_parasitics -placement
write_stage 4_1_cts
tee -file $layout_dir/4_1_cts.skew.rpt {report_clock_skew -digits 1}

# setup and hold at both corners
# The fast corner's hold is judged on extracted wires later, so a few picoseconds are kept in hand.
set setup_margin 10
set hold_margin 8
set hold_buffer_percent 10
set design_slew_margin 25
repair_design -slew_margin $design_slew_margin
repair_timing -setup -setup_margin $setup_margin
source $flow_dir/scan_hops.tcl
scan_hops_direct
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constraints
set stage 4_cts
source $flow_dir/stage_report.tcl
write_stage 4_cts
