# ==============================================================================
# hold_causes.tcl: hold buffers counted by the endpoint they serve
# ==============================================================================

proc hold_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc hold_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock net at the top of a flop's clock: the port's net or a clock gate's output
proc hold_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|clkbuf)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The flop or port that drives a net, through buffers: an instance, "port" or NULL
proc hold_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Each new buffer is followed through buffers to the pins it serves, and counted once under
# the first cause in this order: SRAM input, scan shift across gated subtrees, scan shift in
# one subtree, input port, functional path, output port.
proc hold_causes {label before} {
  set block [ord::get_db_block]
  set causes [dict create macro 0 scan_across 0 scan_within 0 input_port 0 functional 0 output_port 0 other 0]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [hold_output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    incr added
    set sinks {}
    set to_port 0
    set queue [list $net]
    for {set visited 0} {[llength $queue] && $visited < 1000} {incr visited} {
      set queue [lassign $queue net]
      if {[llength [$net getBTerms]]} {
        set to_port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$sink getMaster] getName]]} {
          lappend queue [hold_output_net $sink]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set source [hold_source [[$inst findITerm A] getNet]]
    set cause other
    foreach iterm $sinks {
      set sink   [$iterm getInst]
      set master [[$sink getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[[$sink getMaster] isBlock]} {
        set cause macro
        break
      }
      if {[string match SDF* $master] && $pin eq "SI"} {
        if {$source ni {port NULL} && [$source findITerm CLK] ne "NULL"
            && [hold_clock_root $source] ne [hold_clock_root $sink]} {
          set cause scan_across
        } elseif {$cause ne "scan_across"} {
          set cause scan_within
        }
      } elseif {$cause eq "other"} {
        set cause [expr {$source eq "port" ? "input_port" : "functional"}]
      }
    }
    if {$cause eq "other" && $to_port} {
      set cause output_port
    }
    dict incr causes $cause
  }
  set counts {}
  foreach cause [dict keys $causes] {
    lappend counts "$cause [dict get $causes $cause]"
  }
  puts "hold_causes $label: $added buffers; [join $counts {, }]"
}
