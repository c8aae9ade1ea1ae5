# ==============================================================================
# scan_trace.tcl: clock roots and synchronizer stages of flops
# ==============================================================================

# Clock port that reaches a net through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A flop whose D comes, through buffers only, from a flop of another clock is the first stage
# of a synchronizer.
proc first_stage {flop root} {
  set net [[$flop findITerm D] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $root}]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
