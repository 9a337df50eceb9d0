# Outline of the strip from the synthesized cell area at the starting utilization

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/setup.tcl
read_verilog $::env(NETLIST)
link_design $design_name

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# synthesized cells, the growth of the scan swap, and the macros
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[regexp {^DFF([HL])QN?x([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# Every SRAM input needs a hold buffer at the fast corner, about 1,200 in all.
set hold_buffer_count 1200
set hold_area [expr {$hold_buffer_count * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]

# Taps stand every other tap distance in a row, staggered, with an end cap at each
# end. They depend on the outline, so it is solved twice.
set tap_area_each [master_area [$db findMaster $tap_master]]
set width 445.0
set height 89.0
for {set round 0} {$round < 2} {incr round} {
  set rows [expr {floor($height / $row_height)}]
  set tap_area [expr {$rows * (ceil($width / (2.0 * $tap_distance)) + 2) * $tap_area_each}]
  set total [expr {$cell_area + $scan_growth + $hold_area + $tap_area + $macro_area}]
  set core_area [expr {$total / $target_utilization}]
  set height [expr {ceil(sqrt($core_area / 5.0) / $row_height) * $row_height}]
  set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
}

puts [format "outline: %d cells, %d flops, cell area %.1f um2" $cell_count $flop_count $cell_area]
puts [format "outline: scan swap %.1f um2, hold buffers %.1f um2, taps %.1f um2, macros %.1f um2" \
  $scan_growth $hold_area $tap_area $macro_area]
puts [format "outline: total %.1f um2 at %.0f%% gives a core of %.1f um2" $total [expr {100 * $target_utilization}] $core_area]
puts [format "outline: core %.3f x %.3f um (%d rows), set core_width and core_height to these" \
  $width $height [expr {round($height / $row_height)}]]
