# ==============================================================================
# cts_post.tcl: SRAM clocks, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/leaf_splits.tcl
source $::env(FLOW_SCRIPTS)/tree_moves.tcl
source $::env(FLOW_SCRIPTS)/port_leaves.tcl

# ---- leaf buffers and taps at their loads
split_wide_leaves $::env(LEAF_SPLIT_SPAN)
move_tree_buffers leaf $::env(LEAF_BUFFER_DISTANCE)
move_tree_buffers tap $::env(TAP_BUFFER_DISTANCE)

# ---- tree buffers in SLVT
# The tree is built from LVT buffers and then swapped in place to SLVT, which shares their
# footprint. The shorter insertion delay narrows the skew between gated subtrees and the
# derated share of every clock path.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^(BUFx(4|8|12))_ASAP7_75t_L$} $master -> size]} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
      incr clock_buffers
    }
  }
}
puts "Clock tree: $clock_buffers tree buffers swapped to SLVT"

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

# ---- port registers near the mean latency
# In run r4 the tree fed the east output queue and reset synchronizer from a leaf whose parent
# stood 146 um away (+99.8 ps at SS), and the north depth registers 57 to 60 ps late.
if {[balance_port_leaves $::env(PORT_CLOCK_TOLERANCE) $wire_ps_per_um "Clock tree"]} {
  estimate_parasitics -placement
}

# ---- repair
# The scan flops are dont-use for synthesis only. At x1 the launching flop was the slowest
# cell of the worst paths after the tree (148 ps into 16.5 fF, run c5), so its sizes are freed
# for the repair, as at placement.
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]

# In run c6 the worst paths after the tree missed by 3.6 ps, and after routing by 18 to 24 ps,
# where 26 to 59 ps of skew between gated subtrees lies on 20-cell products. Setup repair here
# may swap their cells to SLVT, and repairs to a margin that covers the loss to routing.
source $::env(FLOW_SCRIPTS)/vt_plan.tcl
vt_free_slvt
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
vt_bar_slvt
vt_report "after setup repair"

# The joint setup and hold pass stopped with scan shift paths 100 ps short (RSZ-0064, run c2).
# A hold pass of its own then mended all 556 of them without touching setup.
source $::env(FLOW_SCRIPTS)/hold_causes.tcl
set names_before_hold [hold_instance_names]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hold_causes "clock tree stage" $names_before_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
