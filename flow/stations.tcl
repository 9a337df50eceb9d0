# Bus stations held in columns across the channel

source [file dirname [info script]]/trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The columns stop ten rows short of the macro keep-outs. The gcells in front of a pin edge carry
# the macros' own nets, and a full column of station registers reaching up to them left those gcells
# one track over the global-route capacity (twenty-third full pass, lengths station).
set station_bottom [expr {[$core yMin] + round(($macro_depth + $macro_channel_halo + $station_pin_edge_gap) * $dbu)}]
set station_top [expr {[$core yMax] - round(($macro_depth + $macro_channel_halo + $station_pin_edge_gap) * $dbu)}]

# The first feedthrough station keeps to the west half of its column, next to the pin column,
# whose flops are the only ones near enough for the scan hop that leaves the station.
proc station_region {name fraction insts {part whole}} {
  global block dbu core station_bottom station_top station_width
  set half [expr {round($station_width * $dbu / 2.0)}]
  set centre [expr {[$core xMin] + round($fraction * ([$core xMax] - [$core xMin]))}]
  set left [expr {max([$core xMin], $centre - $half)}]
  set right [expr {min([$core xMax], $left + 2 * $half)}]
  set left [expr {$right - 2 * $half}]
  if {$part eq "west"} {
    set right [expr {$left + $half}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $station_bottom $right $station_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "station %-16s %4d cells in x %.2f to %.2f um" $name [llength $insts] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# feedthrough: each station with the clock gate that drives it
set stages [register_stages $block $feedthrough_ports [llength $feedthrough_station_x]]
set stage_index 0
foreach registers $stages fraction $feedthrough_station_x {
  if {[llength $registers] != 73} {
    stop_flow "feedthrough station $stage_index has [llength $registers] registers, not 73"
  }
  set members $registers
  set gates [dict create]
  foreach inst $registers {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  lappend members {*}[dict values $gates]
  station_region feedthrough_$stage_index $fraction $members [expr {$stage_index == 0 ? "west" : "whole"}]
  incr stage_index
}

# named stations; a missing one is reported and held against the bus plan by its check
foreach {name pattern fraction} $named_stations {
  set members {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    puts "station $name: no register matches $pattern"
    continue
  }
  station_region $name $fraction $members
}

# The lifting's clock gate reads the lane's valid bit, so the gate and its enable logic stand in
# the first lane station's column, where that bit starts, rather than amid the lifting. Placed
# amid the lifting, the bit's net ran 40 um west of its station and 95 um in all.
set lane_group [$block findGroup lane_station_0]
if {$lane_group eq "NULL"} {
  stop_flow "no lane_station_0 group for the lifting's clock gate"
}
set gate_cells 0
foreach inst [$block getInsts] {
  if {[string match u_hlift.u_gate.* [$inst getName]]} {
    $lane_group addInst $inst
    incr gate_cells
  }
}
if {$gate_cells == 0} {
  stop_flow "no cells of u_hlift.u_gate"
}
puts "station lane_station_0: $gate_cells cells of the lifting's clock gate added"
