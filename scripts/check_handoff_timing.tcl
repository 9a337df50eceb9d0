# Port timing at HANDOFF_CORNER into a table for check_handoff_timing.py: flat on the routed design, or of the
# Liberty model alone (HANDOFF_VIEW flat or model)

source [file dirname [info script]]/../flow/handoff_setup.tcl

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set model_lib [expr {[info exists ::env(HANDOFF_MODEL_LIB)] ? $::env(HANDOFF_MODEL_LIB) : "$handoff_dir/cepheus_rce.$corner.lib"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$handoff_dir/checks"}]
set port_sdc $check_dir/ports.$view.$corner.sdc
set figures_file $check_dir/ports.$view.$corner.tsv
set wrapper_file $check_dir/wrapper.v
file mkdir $check_dir
set sdc_file $handoff_dir/cepheus_rce.func.sdc

# The flat view writes the wrapper that holds the model in the other view, with the routed design's ports.
if {$view eq "flat"} {
  require_files [list $final_odb $final_spef $sdc_file {*}[corner_libs $corner]]
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  read_db $final_odb
} elseif {$view eq "model"} {
  require_files [list $tech_lef $handoff_dir/cepheus_rce.lef $model_lib $wrapper_file $sdc_file]
  read_lef $tech_lef
  read_lef $handoff_dir/cepheus_rce.lef
  read_liberty $model_lib
  read_verilog $wrapper_file
  link_design cepheus_rce_wrapper
} else {
  stop_handoff "HANDOFF_VIEW is '$view', expected flat or model"
}

# The model's conditions: no driving cells, and the ports' delays and the clock uncertainty at zero, so
# that a slack reads as the port's own setup, hold or clock-to-output time against the clock port. The
# model holds the block's derates, so the model view drops them.
set in [open $sdc_file]
set out [open $port_sdc w]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line] || ($view eq "model" && [regexp {^\s*set_timing_derate\s} $line])} {
    continue
  }
  if {[regexp {^\s*set_clock_uncertainty\s+(-setup|-hold)\s+\S+\s+(.*)$} $line -> side objects]} {
    set line "set_clock_uncertainty $side 0 $objects"
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
    regsub {\s-(max|min)\s+\S+} $line { -\1 0} line
  }
  puts $out $line
}
close $in
close $out
read_clean_sdc $port_sdc
if {$view eq "flat"} {
  read_spef $final_spef
}

# worst path of the port at one side and edge: clock, slack, or nothing where no clocked path starts or ends there
proc worst_path {port side edge} {
  set from_to [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set paths [find_timing_paths -${edge}_$from_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list [get_name $capture] $slack [get_property $capture period]]
    }
  }
  return $worst
}

# wrapper with the same ports, each bus whole
if {$view eq "flat"} {
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_name $port]
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [lindex [split $name {[}] 0] [get_property $port direction]
  }
  set wrapper [open $wrapper_file w]
  puts $wrapper "module cepheus_rce_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [lsort [dict keys $buses]] { string cat "." $base "(" $base ")" }]
  puts $wrapper "  cepheus_rce block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

set figures [open $figures_file w]
puts $figures "port\tfigure\tedge\tclock\tps"
foreach port [lsort -dictionary -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [get_ports *]] {
  set name [get_name $port]
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  set timed 0
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst [worst_path $port $side $edge]
      if {$worst eq ""} {
        continue
      }
      lassign $worst clock slack period
      if {[get_property $port direction] eq "input"} {
        set figure [expr {$side eq "max" ? "setup" : "hold"}]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      } else {
        set figure [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
        set value [expr {$side eq "max" ? $period - $slack : $slack}]
      }
      puts $figures [format "%s\t%s\t%s\t%s\t%.3f" $name $figure $edge $clock $value]
      set timed 1
    }
  }
  if {!$timed} {
    puts $figures "$name\tnone\t-\t-\t-"
  }
}
close $figures
puts "wrote $figures_file"
