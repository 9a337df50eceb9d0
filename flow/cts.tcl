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
# A buffered binary trunk along the middle of the channel, from one centre buffer out to
# eight taps, so that every tap lies the same wire length from the root, with the local trees
# below the taps. It is built only with CLOCK_TRUNK set: the tree builder does not balance
# the local trees against each other nor the gated branches against the taps, and the first
# try left 186 ps between registers where the builder's own tree left 68 ps.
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

set clock_trunk_levels [expr {[info exists ::env(CLOCK_TRUNK)] ? 3 : 0}]
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_layers M5-M6
set trunk_nets {}
set tree_options {}
if {$clock_trunk_levels > 0} {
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

  # Every other sink of clk goes to the tap above its column.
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
  foreach net $trunk_nets {
    layout_route_on_layers $clock_trunk_layers [get_nets [$net getName]]
  }

  # Gated branches get trees of their own below the gates.
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
  set ring_net [[$block findBTerm ring_clk] getNet]
  set tree_nets [lmap net [concat $tap_nets $gated_nets [list $ring_net]] {$net getName}]
  set tree_options [list -clk_nets $tree_nets -root_buf $clock_trunk_buffer]
  puts "clock trunk: $tap_count taps, [llength $trunk_nets] buffers, [llength $gated_nets] gated branches"
}

set clock_max_skew 30
set clock_max_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
layout_clock_tree_synthesis [concat $tree_options -buf_list [list $clock_buffers] -sink_clustering_size $clock_cluster_size] \
  $clock_max_skew $clock_max_slew
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
layout_repair_clock_tree $clock_max_skew

# SRAMs onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of the nearest ungated
# register, fed from the same net, so that it sees the arrival of the flip-flops that launch
# into it. Hung on the leaf net itself, the SRAM's pin load slowed the edges of its registers.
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

set ungated_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source $clock_pin] eq "clk" && ![behind_gate $clock_pin]} {
    lappend ungated_flops [list $clock_pin {*}[pin_location $clock_pin]]
  }
}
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
  set name [[$sram_pin getInst] getName]_clock
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [string map {. _} $name]]
  set sram_net [odb::dbNet_create $block [string map {. _} $name]_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  $buffer setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s beside %s (%.1f um away)" $name [$leaf_buffer getName] $best_distance]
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
