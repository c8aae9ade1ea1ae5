# ==============================================================================
# cts_post.tcl: SRAM clocks, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# Nets below a clock net, through the tree's buffers, that clock registers. The tree's dummy
# loads are buffers with an open output.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

# ---- SRAM clock pins to the nearest register leaf of their own clock
foreach entry $::sram_clock_pins {
  lassign $entry inst_name term net_name
  set iterm [[$block findInst $inst_name] findITerm $term]
  set root  [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 941 "Clock net $net_name of $inst_name/$term is gone after the tree"
  }
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [register_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins on register leaves"

# ---- port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
estimate_parasitics -placement

# ---- repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
