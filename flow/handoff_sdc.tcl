# Hand-off SDC of one mode: the committed constraints with the port delays' reference pins written out

source [file dirname [info script]]/handoff_setup.tcl

set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set out_file $handoff_dir/cepheus_rce.$mode.sdc
require_files [list $final_odb $final_spef $sdc_file {*}[corner_libs slow] {*}[corner_libs typical] {*}[corner_libs fast]]

# all three corners in one session, so that each reference pin lies near the mean at every one
foreach corner {slow typical fast} {
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
}
read_db $final_odb
set_mode $mode
read_clean_sdc $sdc_file
foreach corner {slow typical fast} {
  define_scene $corner -mode $mode -liberty [corner_libs $corner]
}
read_spef $final_spef

# constraint lines
set sdc_channel [open $sdc_file]
set sdc_lines [split [string trimright [read $sdc_channel] "\n"] "\n"]
close $sdc_channel

set arrival_script ""
set port_clocks [dict create]
set port_groups [dict create]
set figures [dict create]
foreach line $sdc_lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    set arrival_script $file
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set port_clocks $name $clock
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_\w+\s.*\])\s*$} $line -> name query]} {
    dict set port_groups $name $query
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[expr\s.*\])\s*$} $line -> name expression]} {
    # a figure that the build sets, such as the core period of a speed grade, written out as this build's value
    dict set figures $name [subst $expression]
  }
}

# The arrival script's reference pins are taken once the tree's latencies count.
set ::clock_tree_built 1
if {[dict size $port_clocks] > 0} {
  if {$arrival_script eq ""} {
    stop_handoff "$sdc_file calls at_mean_arrival without sourcing its arrival script"
  }
  require_files [list $arrival_script]
  source $arrival_script
}

# Each reference pin's distance from its clock's mean arrival at every corner goes to the work folder,
# since a port path moves by that much against timing with the corner's own pin.
file mkdir $handoff_dir/work
set offsets [open $handoff_dir/work/reference.$mode.tsv w]
puts $offsets "clock\tcorner\tpin\toffset_ps"
set replacements {}
dict for {name clock} $port_clocks {
  set options [at_mean_arrival $clock]
  set pin [get_full_name [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]]
  dict for {corner latencies} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $latencies]
    dict for {sink latency} $latencies {
      if {[get_full_name $sink] eq $pin} {
        puts $offsets [format "%s\t%s\t%s\t%.3f" $clock $corner $pin [expr {$latency - $mean}]]
      }
    }
  }
  set text ""
  foreach {option value} $options {
    if {$option eq "-reference_pin"} {
      set value "\[get_pins {[get_full_name $value]}\]"
    }
    append text " $option $value"
  }
  puts "reference of $name: [string trim $text]"
  lappend replacements "{*}\$$name" [string trim $text]
}
dict for {name query} $port_groups {
  lappend replacements "\$$name" $query
}
dict for {name value} $figures {
  puts "figure $name: $value"
  lappend replacements "\$$name" $value
}
# longest names first, so that no name is taken for the start of a longer one
set replacements [concat {*}[lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} [lmap {key value} $replacements { list $key $value }]]]

# The SDC's own lines go through with the variables written out. The arrival script's source line gives way
# to the propagated clocks that it sets behind a tree.
set out [open $out_file w]
puts $out "# Written by flow/handoff_sdc.tcl from the committed $mode constraints, with the reference pins of the final layout"
foreach line $sdc_lines {
  if {[regexp {^\s*source\s} $line]} {
    puts $out "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s} $line -> name] && ([dict exists $port_clocks $name] || [dict exists $port_groups $name] ||
      [dict exists $figures $name])} {
    continue
  }
  set line [string map $replacements $line]
  if {![string match {#*} [string trim $line]] && [regexp {\$[A-Za-z]} $line]} {
    stop_handoff "$sdc_file: a variable is left in '$line'"
  }
  puts $out $line
}
close $out
close $offsets
puts "wrote $out_file"
