# ==============================================================================
# cts_post.tcl: SRAM clocks, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ---- port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
estimate_parasitics -placement

# ---- SRAM clock target
# Hung on a leaf, an SRAM clock pin lands at the end of the tree, up to 235 ps after the flops
# that write it (run c1). Each pin is fed instead from the buffered net of its own clock whose
# latency, with the pin's own buffer and wire, comes nearest SRAM_CLOCK_LEAD ahead of the mean
# flop latency, so the macro's 50 ps hold is met with little repair.
proc slow_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pin_buffer_ps 25.0
set wire_ps_per_um 0.3
set sram_index 0

foreach root_name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]] {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 941 "Clock net $root_name of the SRAMs is gone after the tree"
  }

  # Buffered nets of the tree, and the flops below them
  set taps {}
  set flop_latencies {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set latency [slow_arrival "[$inst getName]/CLK"]
        if {$latency ne ""} {
          lappend flop_latencies $latency
        }
      } elseif {[regexp {^BUF} $master]} {
        set next [output_net $inst]
        set latency [slow_arrival "[$inst getName]/Y"]
        if {$next ne "NULL" && $latency ne ""} {
          lassign [$inst getLocation] x y
          lappend taps [list $next $latency $x $y]
          lappend queue $next
        }
      }
    }
  }
  if {[llength $flop_latencies] == 0 || [llength $taps] == 0} {
    utl::error FLW 943 "No buffered flops on $root_name after the tree"
  }
  set mean [expr {[tcl::mathop::+ {*}$flop_latencies] / double([llength $flop_latencies])}]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
  puts [format "Clock tree: %s flops at %.1f ps on average, SRAM clocks aimed at %.1f ps" \
    $root_name $mean $target]

  # ---- each SRAM pin on its own buffer
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name term net_name
    if {$net_name ne $root_name} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $term]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost inf
    foreach tap $taps {
      lassign $tap net latency tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
      set arrival  [expr {$latency + $pin_buffer_ps + $wire_ps_per_um * $distance}]
      set cost     [expr {abs($arrival - $target) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best [list $net $arrival $distance]
        set best_cost $cost
      }
    }
    lassign $best net arrival distance

    set name   "clkbuf_sram_$sram_index"
    incr sram_index
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {int($x) - [$sram_buffer getWidth] - 2000}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s/%s from %s, about %.1f ps, %.1f um away" $inst_name $term \
      [$net getName] $arrival $distance]
  }
}
detailed_placement
estimate_parasitics -placement

# ---- repair
repair_timing_helper

# The joint setup and hold pass stopped with scan shift paths 100 ps short (RSZ-0064, run c2).
# A hold pass of its own then mended all 556 of them without touching setup.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
