# Liberty model of the block at one corner, in func, from the hand-off SDC less its driving cells

source [file dirname [info script]]/handoff_setup.tcl

set corner $::env(HANDOFF_CORNER)
set sdc_file $handoff_dir/cepheus_rce.func.sdc
set work_dir $handoff_dir/work
set model_sdc $work_dir/model.$corner.sdc
set raw_file $work_dir/cepheus_rce.$corner.raw.lib
set out_file $handoff_dir/cepheus_rce.$corner.lib
file mkdir $work_dir
require_files [list $final_odb $final_spef $sdc_file {*}[corner_libs $corner]]

# One corner a session: with several loaded, every corner's model gets the slow delays.
foreach file [corner_libs $corner] {
  read_liberty $file
}
read_db $final_odb

# The model leaves out the driving cells. The clock port's would count into every arc, and the SoC
# times its own drivers into the model's pins.
set in [open $sdc_file]
set out [open $model_sdc w]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $out $line
  }
}
close $in
close $out
read_clean_sdc $model_sdc
read_spef $final_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name cepheus_rce_$corner -cell_name cepheus_rce $raw_file

# The model writer keeps the derates in the setup and hold checks but leaves them out of the
# clock-to-output arcs, which then read 5% short late and long early against flat timing. Those arcs are
# scaled by the constraints' late and early derates, which must be the same for cells and nets.
set derates [dict create]
foreach line [split [read [set in [open $model_sdc]]] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind factor]} {
    dict set derates $side $kind $factor
  }
}
close $in
foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net] || \
      [dict get $derates $side cell] != [dict get $derates $side net]} {
    stop_handoff "$sdc_file: the $side derate is not one factor for cells and nets ([dict get $derates])"
  }
}

# The header names the generator and the corner, and what the model takes from the design's constraints.
set header [list \
  "/* cepheus_rce at the $corner corner in func, written by flow/handoff_timing.tcl from the final database */" \
  "/* The cells take the kit's [dict get {slow SS typical TT fast FF} $corner] Liberty. Arcs through the SRAM rest on its typical-only view, */" \
  "/* with the 10% derate of the functional constraints. The block's own derates are in every arc */" \
  "/* ([dict get $derates late cell] late, [dict get $derates early cell] early), and the constraints' driving cells are left out, the clock port's included. */"]
set in [open $raw_file]
set out [open $out_file w]
puts $out [join $header "\n"]
set edge_arc 0
set factor ""
set scaling 0
set scaled 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {[regexp {^/\*.*\*/$} $line] && ![regexp {^/\* Early times} [string trim $line]]} {
    continue
  }
  set text [string trim $line]
  if {[regexp {^timing\s*\(} $text]} {
    set edge_arc 0
    set factor [dict get $derates late cell]
  } elseif {[regexp {^timing_type\s*:\s*(rising|falling)_edge\s*;} $text]} {
    set edge_arc 1
  } elseif {[regexp {^sdf_cond\s*:} $text]} {
    set factor [dict get $derates early cell]
  } elseif {$edge_arc && [regexp {^cell_(rise|fall)\s*\(} $text]} {
    set scaling 1
    incr scaled
  } elseif {$scaling && [string match "\}*" $text]} {
    set scaling 0
  } elseif {$scaling && [regexp {^(.*")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor}] }]
    set line "$head[join $values ,]$tail"
  }
  puts $out $line
}
close $in
close $out
puts "derated $scaled clock-to-output tables"
puts "wrote $out_file"
