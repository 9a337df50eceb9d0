# Corner libraries and the final layout, shared by the hand-off writers and their checks

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set final_odb $layout_dir/6_final.odb
set final_spef $layout_dir/6_final.spef

# The sign-off's slow, typical and fast corners take the kit's SS, TT and FF cells. The SRAM
# has a typical view only, which every corner takes.
proc corner_libs {corner} {
  global platform_dir slow_lib_vts slow_lib_groups macro_master
  set corner_mark [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  set files {}
  foreach vt $slow_lib_vts {
    foreach group $slow_lib_groups {
      lappend files [string map [list _SS_ $corner_mark] $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]]
    }
  }
  lappend files $platform_dir/lib/NLDM/$macro_master.lib
  return $files
}

proc stop_handoff {message} {
  puts "HANDOFF-FAIL $message"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop_handoff "$file not readable"
    }
  }
}

# Reads an SDC and stops at any warning or error, since a line that matches nothing only warns.
proc read_clean_sdc {sdc_file} {
  tee -variable sdc_output [list read_sdc $sdc_file]
  foreach line [split $sdc_output "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      stop_handoff "constraints $sdc_file: $line"
    }
  }
}
