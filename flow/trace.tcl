# Netlist tracing by connectivity, shared by the flow and its checks

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers whose D pin the nets reach through buffers, inverters or two-input gates (a
# synchronous reset puts an AND before a valid bit). Hold repair can put eight buffers in front
# of an input's station, so the search goes 16 cells deep.
proc registers_behind {nets} {
  set found [dict create]
  set frontier $nets
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
        } elseif {[llength [[$inst getMaster] getMTerms]] <= 5} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Register stages of a pipeline fed by the given ports, first stage first
proc register_stages {block ports stage_count} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $ports {
      if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set stages {}
  for {set stage 0} {$stage < $stage_count} {incr stage} {
    set registers [registers_behind $nets]
    lappend stages $registers
    set nets {}
    foreach inst $registers {
      lappend nets {*}[output_nets $inst]
    }
  }
  return $stages
}

# Port that clocks a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [list CLK A] {
      set input_term [$inst findITerm $input]
      if {$input_term ne "NULL"} {
        set next [$input_term getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
