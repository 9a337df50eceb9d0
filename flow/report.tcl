# Placed figures: timing at the slow corner, area, cells and the SLVT share

set block [ord::get_db_block]
set report_file $layout_dir/3_place.$mode.rpt
set report [open $report_file w]

tee -variable setup_figures {report_worst_slack -max -digits 3}
tee -variable tns_figures {report_tns -digits 3}
tee -variable hold_figures {report_worst_slack -min -digits 3}
puts $report "mode $mode, slow corner, placement parasitics"
puts $report "setup $setup_figures"
puts $report "setup $tns_figures"
puts $report "hold $hold_figures"

# cells by threshold flavor, taps and macros apart
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_count [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $report "standard cells: $cell_count (RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL])"
puts $report [format "SLVT share: %.1f%%" [expr {100.0 * [dict get $counts SL] / $cell_count}]]
puts $report [format "cell area: %.1f um2, core %.1f um2" $cell_area $core_area]
puts $report [format "utilization (cells, taps and macros over the core): %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

tee -file $report_file -append [list report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3]
tee -file $report_file -append [list report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3]
tee -file $report_file -append [list report_checks -path_delay min -group_path_count 2 -sort_by_slack -digits 3]
set report [open $report_file]
puts [join [lrange [split [read $report] "\n"] 0 9] "\n"]
close $report
