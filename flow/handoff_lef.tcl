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
set out [open $out_file w]
puts $out "# cepheus_rce abstract, written by flow/handoff_lef.tcl from the final database"
foreach line [split [string trimright $text "\n"] "\n"] {
  if {![string match {#*} $line]} {
    puts $out $line
  }
}
close $out

# An obstruction over the whole die on M1 to M7 is the integration notes' rule, not the tool's choice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set whole [format "RECT %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { expr {$value % $dbu == 0 ? $value / $dbu : double($value) / $dbu} }]]
set blocked {}
set layer ""
foreach line [split [string range $text [string first "\n  OBS" $text] end] "\n"] {
  set line [regsub -all {\s+} [string trim $line] { }]
  if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    continue
  }
  if {$line eq $whole} {
    lappend blocked $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    stop_handoff "the abstract does not block $layer over the whole die ($whole)"
  }
}
puts "wrote $out_file"
