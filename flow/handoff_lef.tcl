# LEF abstract of the block from the final database

source [file dirname [info script]]/handoff_setup.tcl

set work_dir $handoff_dir/work
set raw_file $work_dir/cepheus_rce.raw.lef
set out_file $handoff_dir/cepheus_rce.lef
file mkdir $work_dir
require_files [list $final_odb]
read_db $final_odb

# Every layer that the block uses is blocked over the whole die, since nothing of the SoC may route
# over it. Pins keep their own layers and places.
write_abstract_lef -bloat_occupied_layers $raw_file

set in [open $raw_file]
set text [read $in]
close $in

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  expr {$value % $dbu == 0 ? $value / $dbu : double($value) / $dbu}
}
set whole [format "RECT %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { microns $value }]]

# Supply pins on M7 stand in gaps of the M7 obstruction, so that the SoC's vias from M8 land on them.
# Each gap is a supply column, its pins widened by the wide-metal spacing, over the die's height.
set column_spacing [expr {round(0.072 * $dbu)}]
set bands {}
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend bands [list [expr {[$box xMin] - $column_spacing}] [expr {[$box xMax] + $column_spacing}]]
        }
      }
    }
  }
}
set gaps {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band x0 x1
  if {[llength $gaps] > 0 && $x0 <= [lindex $gaps end 1]} {
    lset gaps end 1 [expr {max([lindex $gaps end 1], $x1)}]
  } else {
    lappend gaps [list $x0 $x1]
  }
}
set slabs {}
set x [$die xMin]
foreach gap $gaps {
  lassign $gap x0 x1
  lappend slabs [format "RECT %s %s %s %s ;" [microns $x] [microns [$die yMin]] [microns $x0] [microns [$die yMax]]]
  set x $x1
}
lappend slabs [format "RECT %s %s %s %s ;" [microns $x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

set out [open $out_file w]
puts $out "# cepheus_rce abstract, written by flow/handoff_lef.tcl from the final database"
set obstruction 0
set layer ""
set blocked {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[string match {#*} $line]} {
    continue
  }
  set words [regsub -all {\s+} [string trim $line] { }]
  if {$words eq "OBS"} {
    set obstruction 1
  } elseif {$obstruction && $words eq "END"} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
  } elseif {$obstruction && $words eq $whole} {
    lappend blocked $layer
    if {$layer eq "M7" && [llength $gaps] > 0} {
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      foreach slab $slabs {
        puts $out "$indent$slab"
      }
      continue
    }
  }
  puts $out $line
}
close $out

# An obstruction over the whole die on M1 to M7, but for the supply columns on M7, is the integration
# notes' rule, not the tool's choice.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    stop_handoff "the abstract does not block $layer over the whole die ($whole)"
  }
}
puts "abstract: [llength $gaps] supply columns open on M7"
puts "wrote $out_file"
