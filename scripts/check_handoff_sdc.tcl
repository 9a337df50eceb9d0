# One hand-off SDC read alone with the final netlist and SPEF at HANDOFF_CORNER: its unconstrained endpoints and
# worst slacks, into a table for check_handoff_sdc.py

source [file dirname [info script]]/../flow/handoff_setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/cepheus_rce.$mode.sdc"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$handoff_dir/checks"}]
set netlist $handoff_dir/cepheus_rce.v
set spef_file [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$handoff_dir/cepheus_rce.spef"}]
set figures_file $check_dir/sdc.$mode.$corner.tsv
file mkdir $check_dir
set cell_lefs [lmap flavor $vt_flavors { string cat $platform_dir/lef/asap7sc7p5t_28_ $flavor _1x_220121a.lef }]
require_files [list $sdc_file $netlist $spef_file $tech_lef {*}$cell_lefs $macro_lef {*}[corner_libs $corner]]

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
read_clean_sdc $sdc_file
read_spef $spef_file

# An endpoint that check_setup lists is a gap, unless it is a chain head's SI pin that the functional
# constraints bound from its scan_in port by a maximum delay without a clock.
tee -variable setup_output {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set gaps {}
set bounded {}
foreach line [split $setup_output "\n"] {
  set item [string trim $line]
  if {$item eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $item]} {
    continue
  }
  set start ""
  if {[regexp {/SI$} $item] && [llength [set pins [get_pins -quiet $item]]] == 1} {
    foreach path [find_timing_paths -to $pins -path_delay max] {
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  if {[string match {scan_in\[*\]} $start]} {
    lappend bounded "$item from $start"
  } else {
    lappend gaps $item
  }
}

# worst slack of one side and the arrival at its endpoint
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    stop_handoff "no $side path"
  }
  return [list [get_property $path slack] [get_property $path arrival]]
}

lassign [worst_path max] setup_slack setup_arrival
lassign [worst_path min] hold_slack hold_arrival
set figures [open $figures_file w]
puts $figures "mode\tcorner\tsetup_ps\tsetup_arrival_ps\thold_ps\thold_arrival_ps\tunconstrained\tbounded_chain_heads"
puts $figures [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" $mode $corner $setup_slack $setup_arrival $hold_slack $hold_arrival \
  [llength $gaps] [llength $bounded]]
close $figures
foreach gap [lrange $gaps 0 19] {
  puts "unconstrained: $gap"
}
foreach head $bounded {
  puts "bounded chain head: $head"
}
puts "wrote $figures_file"
