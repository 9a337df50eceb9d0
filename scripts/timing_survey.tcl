# Timing survey of a routed database at one corner in func, for planning a speed grade: every endpoint's
# slack, the worst paths with each stage's delay and the places of its cells, and the cells by threshold
# flavor. The core period comes from CORE_PERIOD_PS through the constraints.
#   SURVEY_ODB, SURVEY_SPEF: the routed database and its parasitics at the corner
#   SURVEY_CORNER: slow or fast; SURVEY_DIR: the folder of the results; SURVEY_PATHS: worst paths to write

source [file dirname [info script]]/../flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

set corner $::env(SURVEY_CORNER)
set out_dir $::env(SURVEY_DIR)
set path_count [expr {[info exists ::env(SURVEY_PATHS)] ? $::env(SURVEY_PATHS) : 20}]
file mkdir $out_dir

proc stop_survey {message} {
  puts "SURVEY-FAIL $message"
  exit 1
}
foreach file [list $::env(SURVEY_ODB) $::env(SURVEY_SPEF) $::env(FUNC_SDC)] {
  if {![file readable $file]} {
    stop_survey "$file not readable"
  }
}

# one corner a session
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt $slow_lib_vts {
  foreach group $slow_lib_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner_tag}_] [format $group $vt]]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $::env(SURVEY_ODB)
set ::clock_tree_built 1
tee -variable sdc_output [list read_sdc $::env(FUNC_SDC)]
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    stop_survey "constraints: $line"
  }
}
read_spef $::env(SURVEY_SPEF)

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_worst_slack -$side -digits 1

# every endpoint's worst slack, in ps
set ends [open $out_dir/endpoints.$corner.tsv w]
puts $ends "endpoint\tslack_ps"
foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
  set slack [$path_end slack]
  if {$slack > 1e20 || $slack < -1e20} {
    continue
  }
  puts $ends [format "%s\t%.1f" [get_full_name [get_property $path_end endpoint]] [expr {$slack * 1e12}]]
}
close $ends

# the worst slack of the paths from and to each group of ports, in ps
set port_file [open $out_dir/ports.$corner.tsv w]
puts $port_file "ports\tdirection\tslack_ps"
foreach {group direction} {pix_* from out_ready from ft_in_* from ring_in_* from out_* to ft_out_* to ring_out_* to} {
  set ports [get_ports -filter "direction == [expr {$direction eq "from" ? "input" : "output"}]" $group]
  if {[llength $ports] == 0} {
    stop_survey "no $direction ports match $group"
  }
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay $side -$direction $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop_survey "no timed path $direction $group"
  }
  puts $port_file [format "%s\t%s\t%.1f" $group $direction $worst]
}
close $port_file

# the worst paths, one to an endpoint, with every point
tee -file $out_dir/paths.$corner.rpt [list report_checks -path_delay $side -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -fields {input_pins fanout cap slew} -digits 1]

# the place of every instance on those paths, in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [open $out_dir/places.$corner.tsv w]
puts $places "instance\tmaster\tx_um\ty_um"
set seen [dict create]
set report [open $out_dir/paths.$corner.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {\s([^\s()]+)/[A-Za-z0-9_]+\s+\(([A-Za-z0-9_]+)\)\s*$} $line -> inst master] && ![dict exists $seen $inst]} {
    dict set seen $inst 1
    set db_inst [$block findInst $inst]
    if {$db_inst eq "NULL"} {
      stop_survey "instance $inst of the paths is not in the database"
    }
    set box [$db_inst getBBox]
    puts $places [format "%s\t%s\t%.2f\t%.2f" $inst $master [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $report
close $places

# cells by threshold flavor, fill, decap and taps apart
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
}
set mix [open $out_dir/flavors.tsv w]
puts $mix "flavor\tcells"
dict for {flavor count} $counts {
  puts $mix "$flavor\t$count"
}
close $mix
puts "survey written to $out_dir"
