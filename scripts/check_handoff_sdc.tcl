# The hand-off SDC and the committed SDC of one mode, timed side by side at HANDOFF_CORNER, into tables for
# check_handoff_sdc.py

source [file dirname [info script]]/../flow/handoff_setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
# the committed constraints as the layout's environment names them (FUNC_SDC, SHIFT_SDC)
set committed_sdc $::env([string toupper $mode]_SDC)
set handoff_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/cepheus_rce.$mode.sdc"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$handoff_dir/checks"}]
set netlist $handoff_dir/cepheus_rce.v
set spef_file $handoff_dir/cepheus_rce.spef
set prefix $check_dir/sdc.$mode.$corner
file mkdir $check_dir
set cell_lefs [lmap flavor $vt_flavors { string cat $platform_dir/lef/asap7sc7p5t_28_ $flavor _1x_220121a.lef }]
require_files [list $committed_sdc $handoff_sdc $netlist $spef_file $tech_lef {*}$cell_lefs $macro_lef {*}[corner_libs $corner]]

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $macro_lef
foreach file [corner_libs $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design cepheus_rce

# The two SDCs may name different reference pins, and the pessimism that the timer removes on a
# path's common clock branch depends on where the reference pin's branch leaves the launching
# register's, by up to 10.4 ps on the ring outputs of ECO 1's layout. It is switched off here, so that
# every port path's slack moves by exactly the difference of the two pins' arrivals.
sta::set_crpr_enabled 0

# one scene for each SDC, on the same libraries and the same parasitics
read_spef -name parasitics $spef_file
set_mode committed
define_scene committed -mode committed -liberty [corner_libs $corner] -spef parasitics
# The arrival script gives the committed SDC its reference pins only once the tree counts, as at sign-off,
# so the scene and its parasitics must be in place before the SDC is read.
set ::clock_tree_built 1
read_clean_sdc $committed_sdc
set_mode handoff
read_clean_sdc $handoff_sdc
define_scene handoff -mode handoff -liberty [corner_libs $corner] -spef parasitics
set sdcs {committed handoff}

# constraints as the timer holds them
foreach sdc $sdcs {
  write_sdc -mode $sdc -digits 6 $prefix.$sdc.sdc
}

# gaps that check_setup reports
set gaps [open $prefix.gaps.tsv w]
puts $gaps "sdc\tline"
foreach sdc $sdcs {
  set_mode $sdc
  tee -variable setup_output {check_setup -verbose}
  foreach line [split $setup_output "\n"] {
    if {[string trim $line] ne ""} {
      puts $gaps "$sdc\t[string trim $line]"
    }
  }
}
close $gaps

# worst path to every endpoint, setup side (max) and hold side (min), one row per launching clock
proc clock_name {clock} {
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

set path_limit 1000000
set slacks [open $prefix.slacks.tsv w]
puts $slacks "sdc\tside\tendpoint\tlaunch\tcapture\tstartpoint\tslack_ps\trequired_ps"
foreach sdc $sdcs {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $sdc -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} {
      stop_handoff "$sdc $side: $path_limit paths or more, some endpoints may be missing"
    }
    foreach path $paths {
      puts $slacks [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $sdc $side [get_full_name [get_property $path endpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack] [get_property $path required]]
    }
  }
}
close $slacks

# Each reference pin's early and late arrival of the rising clock edge, which account for the slack that a port
# path gains or loses with the other SDC's pin. The table lists only the pins that the port delays name.
set references [open $prefix.references.tsv w]
puts $references "sdc\tclock\tpin\tearly_ps\tlate_ps"
foreach sdc $sdcs {
  set channel [open $prefix.$sdc.sdc]
  set text [read $channel]
  close $channel
  set seen {}
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $seen $clock,$pin]} {
      continue
    }
    dict set seen $clock,$pin 1
    tee -variable arrival_output [list report_arrival -scene $sdc -digits 3 [get_pins $pin]]
    set early -
    set late -
    regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival_output -> early late
    puts $references "$sdc\t$clock\t$pin\t$early\t$late"
  }
}
close $references

# Every rising-edge register's distance from its clock's mean arrival at this corner, taken as the arrival script
# takes it, so that the hand-off SDC's choice of reference pin can be checked over the three corners.
set_mode committed
set sinks [open $prefix.sinks.tsv w]
puts $sinks "clock\tpin\toffset_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [::clock_arrival::sinks $name]
  if {![dict exists $found committed]} {
    stop_handoff "no register of $name has an arrival"
  }
  set latencies [dict get $found committed]
  set mean [::clock_arrival::mean $latencies]
  dict for {pin latency} $latencies {
    puts $sinks [format "%s\t%s\t%.3f" $name [get_full_name $pin] [expr {$latency - $mean}]]
  }
}
close $sinks
puts "wrote $prefix.*"
