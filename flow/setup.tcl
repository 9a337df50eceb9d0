# Libraries, design and checks shared by the layout stages

source [file dirname [info script]]/settings.tcl

# the router's own steps, named by the tool layer
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

# technology and cells
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $macro_lef

# slow corner
foreach vt $slow_lib_vts {
  foreach group $slow_lib_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

proc stop_flow {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

proc write_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# Every supply pin on its net, and every net of the grid in one piece
proc check_supplies {} {
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    stop_flow "$open_supplies supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stop_flow "power grid of $net: $message"
    }
  }
}

# An SDC line that matches nothing only warns, so any warning while reading stops the flow.
proc read_constraints {sdc_file} {
  if {![file readable $sdc_file]} {
    stop_flow "constraints $sdc_file not readable"
  }
  tee -variable sdc_output [list read_sdc $sdc_file]
  foreach line [split $sdc_output "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      stop_flow "constraints $sdc_file: $line"
    }
  }
}

# Every endpoint must be timed and every register clocked. Only the first SI pin of
# each chain is exempt: the scan inputs are static in functional mode and carry a
# maximum delay without a clock.
proc check_constraints {} {
  set block [ord::get_db_block]
  tee -variable setup_output {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set gaps {}
  set open_heading ""
  foreach line [split $setup_output "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> item]} {
      set open_heading ""
      if {![is_chain_head $block $item]} {
        lappend gaps $item
      }
    } elseif {[regexp -nocase {warning} $line]} {
      if {$open_heading ne ""} {
        lappend gaps $open_heading
      }
      set open_heading $line
    }
  }
  if {$open_heading ne ""} {
    lappend gaps $open_heading
  }
  if {[llength $gaps] > 0} {
    stop_flow "check_setup: [llength $gaps] gaps, first [lrange $gaps 0 9]"
  }
}

proc is_chain_head {block item} {
  if {![regexp {^(.*)/SI$} $item -> name]} {
    return 0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  # repair may have buffered the wire from the pin, and hold repair may add eight buffers more
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
