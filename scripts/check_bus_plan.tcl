# Bus plan held against the DEF in CHECK_DEF at CHECK_STAGE (place or route)

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/trace.tcl

set passed 0
set failed 0
set skipped 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Where a station stands: mean centre as a share of the core width, and its spread in um
proc station_place {insts} {
  global core dbu
  set sum 0.0
  set low 1e12
  set high -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum [expr {$sum + $x}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  set mean [expr {$sum / [llength $insts]}]
  return [list [expr {($mean - [$core xMin]) / [$core dx]}] [expr {($high - $low) / $dbu}]]
}

proc hold_station {name insts width planned} {
  global station_width
  if {[llength $insts] != $width} {
    result $name 0 "[llength $insts] registers, the plan has $width"
    return
  }
  lassign [station_place $insts] share spread
  result $name [expr {abs($share - $planned) <= 0.03 && $spread <= $station_width + 1.0}] \
    [format "%d registers at %.3f of the length (plan %.3f), %.1f um wide" $width $share $planned $spread]
}

# feedthrough: 73 bits, stations at 0, 1/3, 2/3 and 1, four cycles
set planned_shares {0.0 0.333 0.667 1.0}
set stages [register_stages $block $feedthrough_ports 4]
foreach registers $stages planned $planned_shares setting $feedthrough_station_x index {0 1 2 3} {
  if {abs($setting - $planned) > 0.03} {
    result feedthrough_$index 0 "flow setting $setting is off the plan's $planned"
    continue
  }
  hold_station feedthrough_$index $registers 73 $setting
}
set last_stage [lindex $stages end]
set direct 0
foreach bterm [$block getBTerms] {
  if {![string match ft_out_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_register $driver]} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [llength [[$driver getMaster] getMTerms]] > 4} {
      set driver ""
      break
    }
    set net $input
  }
  if {$driver ne "" && [lsearch -exact $last_stage $driver] >= 0} {
    incr direct
  }
}
result feedthrough_latency [expr {$direct == 73}] "$direct of 73 output bits come from the fourth station through buffers only"

# named stations: lane bus, candidate ladder and candidate lengths
# the count the block is built with (CANDIDATES of the top)
set candidates 11
set planned_widths [dict create \
  lane_station_0 42 \
  lane_station_1 35 \
  lane_station_2 42 \
  ladder_station [expr {$candidates * 7}] \
  length_station [expr {$candidates * 2 * 6}]]
foreach {name pattern share} $named_stations {
  set members {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  hold_station $name $members [dict get $planned_widths $name] $share
}

# layers and routed lengths need the routed design
foreach bus {feedthrough lane_l lane_h candidate_lengths candidate_ladder store_read ring configuration scan_chains} {
  if {$stage eq "route"} {
    result ${bus}_layers 0 "the routed layer check is not written yet"
  } else {
    puts "SKIP ${bus}_layers: layers are held once the design is routed"
    incr skipped
  }
}

puts "check_bus_plan: $passed passed, $failed failed, $skipped skipped"
exit [expr {$failed > 0}]
