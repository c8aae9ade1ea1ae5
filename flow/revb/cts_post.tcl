# ==============================================================================
# cts_post.tcl: revision A's steps after the tree, frozen moves
# ==============================================================================

source $::env(REVB_SCRIPTS)/repair_moves.tcl

# ---- leaf buffers at their registers
# The tree builder places the leaf buffers of the gated subtrees at the taps of its H-tree, not
# at their registers. In revision B's shorter outline two stood 71 and 83 um from the centre of
# their registers, and the clock slew at one's registers reached 73.2 ps at TT against 60 ps
# (run r12). A leaf buffer further than LEAF_BUFFER_DISTANCE from that centre is moved there
# with the tree's dummy loads on its net.
set block [ord::get_db_block]
set leaf_limit [expr {$::env(LEAF_BUFFER_DISTANCE) * [$block getDbUnitsPerMicron]}]
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  set dummies {}
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] || [string match ICG* [[$load getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      incr others
    }
  }
  if {$sinks == 0 || $others > 0} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [$output getAvgXY] found x y
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance <= $leaf_limit} {
    continue
  }
  foreach moving [list $inst {*}$dummies] {
    $moving setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $moving setPlacementStatus PLACED
  }
  incr leaf_moves
  puts [format "Clock tree: leaf %s moved %.1f um to the centre of its %d registers, with %d dummy loads" \
    [$inst getName] [expr {$distance / [$block getDbUnitsPerMicron]}] $sinks [llength $dummies]]
}
puts "Clock tree: $leaf_moves leaf buffers moved to their registers"
if {$leaf_moves} {
  detailed_placement
}

source $::env(FLOW_SCRIPTS)/cts_post.tcl
