# ==============================================================================
# port_leaves.tcl: port registers' leaf buffers moved toward the mean latency
# ==============================================================================
# Sourced after the tree (cts_post.tcl, placement estimates) and in the ECO stage (eco.tcl,
# routed extraction). Sign-off wants the registers at the ports within 5% of the period of
# the mean register latency. A leaf buffer whose port registers lie over the tolerance from
# the mean is fed instead from the buffered net of its own clock and gate whose arrival, with
# the new wire, brings them nearest the mean.

source $::env(FLOW_SCRIPTS)/port_registers.tcl

proc slow_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc clock_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net at the top of a clock net's domain: the clock port's net or a clock gate's output
proc clock_domain_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver_iterm $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Moves the leaves and returns how many moved, or with apply 0 returns how many lie over the
# tolerance and moves none. Arrivals are read at the slow corner in ps, the SDC's unit, and a
# new wire is taken at wire_ps_per_um.
proc balance_port_leaves {tolerance_ps wire_ps_per_um prefix {apply 1}} {
  set block [ord::get_db_block]
  set port_registers [port_path_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set tolerance [expr {$tolerance_ps * 1e-12}]
  set moved 0
  dict for {clock pins} $latencies {
    set all {}
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend all [dict get $corners slow]
      }
    }
    if {[llength $all] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

    # Port registers off the mean, by the leaf buffer that drives their clock pin
    set leaves [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow] || ![dict exists $port_registers [get_full_name [$pin instance]]]} {
        continue
      }
      set off [expr {[dict get $corners slow] - $mean}]
      if {abs($off) <= $tolerance} {
        continue
      }
      set driver [clock_driver_iterm [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend leaves [[$driver getInst] getName] [expr {$off * 1e12}]
    }

    if {!$apply} {
      incr moved [dict size $leaves]
      continue
    }

    # Each tap takes one leaf at most, so that the new loads do not slow a net's other sinks
    # by much, and a leaf that moves is no tap for another.
    set used_taps [dict create]
    dict for {leaf_name offs} $leaves {
      set leaf [$block findInst $leaf_name]
      set input [$leaf findITerm A]
      set off [expr {[tcl::mathop::+ {*}$offs] / [llength $offs]}]
      set input_arrival [slow_arrival "$leaf_name/A"]
      if {$input_arrival eq ""} {
        continue
      }
      # Arrival at the leaf's input that would put its port registers on the mean
      set wanted [expr {$input_arrival - $off}]
      lassign [$input getAvgXY] found x y

      # Buffered nets of the same clock and gate, outside the leaf
      set taps {}
      set queue [list [clock_domain_root [$input getNet]]]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [clock_driver_iterm $net]
        # The SRAMs' own buffers are no taps
        if {$driver ne "NULL" && ![dict exists $leaves [[$driver getInst] getName]]
            && ![dict exists $used_taps [$net getName]]
            && ![string match clkbuf_sram_* [[$driver getInst] getName]]
            && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          set arrival [slow_arrival "[[$driver getInst] getName]/Y"]
          if {$arrival ne ""} {
            lassign [[$driver getInst] getLocation] tap_x tap_y
            lappend taps [list $net $arrival $tap_x $tap_y]
          }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && $inst ne $leaf && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
      }
      set best ""
      set best_cost inf
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set arrival  [expr {$arrival + $wire_ps_per_um * $distance}]
        set cost     [expr {abs($arrival - $wanted) + 0.2 * $distance}]
        if {$cost < $best_cost} {
          set best [list $net $arrival $distance]
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best net arrival distance
      # The port registers' new offset from the mean
      set expected [expr {$arrival - $wanted}]
      if {abs($expected) >= abs($off) - 10.0 || $net eq [$input getNet]} {
        puts [format "%s: %s keeps its parent (port registers %+.1f ps)" $prefix $leaf_name $off]
        continue
      }
      $input disconnect
      $input connect $net
      dict set used_taps [$net getName] 1
      incr moved
      puts [format "%s: %s (%d port registers at %+.1f ps) fed from %s, about %+.1f ps, %.1f um away" \
        $prefix $leaf_name [llength $offs] $off [$net getName] $expected $distance]
    }
  }
  return $moved
}
