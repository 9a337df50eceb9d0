# Result lines and the layout read, shared by the own checks

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/trace.tcl

set passed 0
set failed 0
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

# the DEF in CHECK_DEF, with the cells and the SRAM view that the layout was made with
proc read_check_def {} {
  global tech_lef vt_flavors platform_dir macro_lef
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_def $::env(CHECK_DEF)
}
