# Final stage: filler, final database and DEF, then timing on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]

read_db $layout_dir/5_eco.odb
read_constraints $::env(FUNC_SDC)
define_scenes

# The fast Liberty's XOR and XNOR cells have arcs that the slow ones lack, which warns once at the
# first timing update. That update comes first, so the constraints against the tree read cleanly.
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
add_shift_mode
source $platform_dir/setRC.tcl

# filler
# Decap cells come first because they are up to eleven sites wide, where plain filler would take
# over 700,000 instances. The router's check below covers their M1 against the routed wires.
set filler_cells {}
foreach flavor $vt_flavors {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
check_placement -verbose

# The database came from the routed DEF, which carries no supply rules.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies
layout_check_routes $layout_dir/6_final.drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $layout_dir/6_final.v

# The timer takes extracted parasitics only through a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
check_constraints
set stage 6_final
source $flow_dir/stage_report.tcl
tee -file $layout_dir/6_final.wiring.rpt {check_wiring}

# clock arrival at both ends of the strip
# The tree must give the registers at the west and east ends of the channel the same mean
# arrival. Late arrivals are the slow scene's, early ones the fast scene's.
set core [$block getCoreArea]
set end_width [expr {[$core dx] / 6}]
set report [open $layout_dir/6_final.arrival.rpt w]
foreach clock {clk ring_clk} {
  set sums [dict create west_late 0.0 west_early 0.0 west 0 east_late 0.0 east_early 0.0 east 0]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x < [$core xMin] + $end_width} {
      set side west
    } elseif {$x > [$core xMax] - $end_width} {
      set side east
    } else {
      continue
    }
    dict incr sums $side
    dict set sums ${side}_late [expr {[dict get $sums ${side}_late] + [get_property $pin arrival_max_rise]}]
    dict set sums ${side}_early [expr {[dict get $sums ${side}_early] + [get_property $pin arrival_min_rise]}]
  }
  foreach side {west east} {
    set count [dict get $sums $side]
    if {$count == 0} {
      puts $report "$clock $side: no registers"
      continue
    }
    puts $report [format "%s %s sixth: %d registers, mean arrival %.1f ps late, %.1f ps early" $clock $side $count \
      [expr {[dict get $sums ${side}_late] / $count}] [expr {[dict get $sums ${side}_early] / $count}]]
  }
}
close $report
