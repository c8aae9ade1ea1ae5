# ==============================================================================
# scan_stitch.tcl: scan chains by location
# ==============================================================================

set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/scan_trace.tcl

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---- scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach root [dict keys $domains] {
  if {$root ni {core_clk cfg_clk}} {
    utl::error FLW 931 "[llength [dict get $domains $root]] scan flops are clocked from '$root'"
  }
}

# ---- chains in column pairs
# The flops of a clock are cut by x into two columns a chain, of equal flop count. A chain
# runs north up its first column and back south down the second, so both of its ends lie
# near the south edge with the scan ports. Chains 0 to 14 take core_clk and chain 15 takes
# cfg_clk, so no chain mixes clocks.
# Each column is walked in bins of SCAN_ORDER_BIN um, and inside a bin the flops of one clock
# gate follow each other. A hop between gated subtrees carries their skew, and in run c7 such
# hops took 4,171 of the tree stage's 6,647 hold buffers. On c7's placement, 10 um bins cut
# those hops from 3,610 to 1,068 for 9.6% more scan wire.
proc column_order {slice direction bin} {
  set bins [dict create]
  foreach entry $slice {
    dict lappend bins [expr {[lindex $entry 1] / $bin}] $entry
  }
  set keys [lsort -integer $direction [dict keys $bins]]
  set ordered {}
  set last ""
  foreach key $keys {
    set gates [dict create]
    foreach entry [dict get $bins $key] {
      dict lappend gates [[[[lindex $entry 2] findITerm CLK] getNet] getName] $entry
    }
    set names [lsort [dict keys $gates]]
    if {[dict exists $gates $last]} {
      set names [linsert [lsearch -all -inline -not -exact $names $last] 0 $last]
    }
    foreach gate $names {
      foreach entry [lsort -integer $direction -index 1 [dict get $gates $gate]] {
        lappend ordered [lindex $entry 2]
      }
      set last $gate
    }
  }
  return $ordered
}

set order_bin [expr {int($::env(SCAN_ORDER_BIN) * [$block getDbUnitsPerMicron])}]
set chains {}
foreach {root count first_port} [list core_clk $::env(SCAN_CHAINS_CORE) 0 \
                                      cfg_clk  $::env(SCAN_CHAINS_CFG)  $::env(SCAN_CHAINS_CORE)] {
  set by_x {}
  foreach flop [dict get $domains $root] {
    lassign [$flop getLocation] x y
    lappend by_x [list $x $y $flop]
  }
  set by_x    [lsort -integer -index 0 $by_x]
  set total   [llength $by_x]
  set columns [expr {2 * $count}]

  set built {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops {}
    foreach {column direction} [list [expr {2 * $chain}] -increasing [expr {2 * $chain + 1}] -decreasing] {
      set slice [lrange $by_x [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
      lappend flops {*}[column_order $slice $direction $order_bin]
    }

    # No chain may end on a synchronizer's first stage, so the last flop that is none moves
    # to the end.
    for {set tail [expr {[llength $flops] - 1}]} {$tail > 0} {incr tail -1} {
      if {![first_stage [lindex $flops $tail] $root]} {
        break
      }
    }
    set end [expr {[llength $flops] - 1}]
    if {$tail != $end} {
      set moved [lindex $flops $tail]
      set flops [lreplace $flops $tail $tail]
      lappend flops $moved
    }
    lappend built $flops
  }

  # Chains from west to east take their clock's scan ports from west to east
  set ports {}
  for {set port $first_port} {$port < $first_port + $count} {incr port} {
    set x [expr {([lindex [pin_location $block "scan_in\[$port\]"] 0] + [lindex [pin_location $block "scan_out\[$port\]"] 0]) / 2}]
    lappend ports [list $x $port]
  }
  foreach flops $built entry [lsort -integer -index 0 $ports] {
    lappend chains [list $root [lindex $entry 1] $flops]
  }
}

# ---- stitch
set enable [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  lassign $chain root index flops
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. The tie is dropped once nothing else uses it.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts [format "Scan chain %2d: %-8s %5d flops" $index $root [llength $flops]]
}
