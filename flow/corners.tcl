# Slow and fast timing scenes of both modes, sourced after setup.tcl has read the slow Liberty

set slow_lib_files {}
set fast_lib_files {}
foreach vt $slow_lib_vts {
  foreach group $slow_lib_groups {
    set slow_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    set fast_file [string map {_SS_ _FF_} $slow_file]
    read_liberty $fast_file
    lappend slow_lib_files $slow_file
    lappend fast_lib_files $fast_file
  }
}

# The SRAM has a typical view only, so both scenes take it and the SDC derates it.
lappend slow_lib_files $platform_dir/lib/NLDM/$macro_master.lib
lappend fast_lib_files $platform_dir/lib/NLDM/$macro_master.lib

# func is the mode that read_constraints fills, so it must be current before the first read.
set_mode func

proc define_scenes {} {
  global slow_lib_files fast_lib_files
  define_scene slow -mode func -liberty $slow_lib_files
  define_scene fast -mode func -liberty $fast_lib_files
}

# Scan shift as a second mode, so that repairs see the chain heads' hold from the scan_in pins.
# Three warnings are let through: the mode has no scene until the lines below (STA-3373), the
# func mode has two scenes (STA-1556), and the fast Liberty's XOR and XNOR cells have arcs that
# the slow ones lack (STA-1122).
proc add_shift_mode {} {
  global slow_lib_files fast_lib_files
  tee -variable sdc_output [list read_sdc -mode shift $::env(SHIFT_SDC)]
  foreach line [split $sdc_output "\n"] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-1122|STA-1556|STA-3373} $line]} {
      stop_flow "constraints $::env(SHIFT_SDC): $line"
    }
  }
  define_scene slow_shift -mode shift -liberty $slow_lib_files
  define_scene fast_shift -mode shift -liberty $fast_lib_files
  set_mode func
}
