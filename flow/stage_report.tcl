# Figures of a stage after placement, at both corners, into $layout_dir/$stage.rpt

set report_file $layout_dir/$stage.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

tee -variable setup_worst {report_worst_slack -max -digits 1}
tee -variable setup_total {report_tns -max -digits 1}
tee -variable hold_worst {report_worst_slack -min -digits 1}
tee -variable hold_total {report_tns -min -digits 1}

set report [open $report_file w]
puts $report "stage $stage, worst of the slow and fast scenes of func and shift"
puts $report "setup [string trim $setup_worst]"
puts $report "setup [string trim $setup_total]"
puts $report "hold [string trim $hold_worst]"
puts $report "hold [string trim $hold_total]"
puts $report "cells $cell_count (taps included, fill and decap apart)"
puts $report [format "cell area %.1f um2, utilization %.1f%% (cells and macros over the core)" \
  $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

foreach scene {slow fast slow_shift fast_shift} {
  tee -file $report_file -append [list report_checks -path_delay max -scenes $scene -group_path_count 10 -format end -digits 1]
  tee -file $report_file -append [list report_checks -path_delay min -scenes $scene -group_path_count 10 -format end -digits 1]
}
tee -file $report_file -append [list report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded -digits 1]
tee -file $report_file -append [list report_clock_skew -digits 1]
tee -file $report_file -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
