# ==============================================================================
# tree_moves.tcl: leaf buffers and taps moved to their loads
# ==============================================================================

# The tree builder places the leaf buffers of the gated subtrees at the points of its H-tree,
# not at their registers. Two stood 71 and 83 um from the centre of their registers in
# revision B's outline, and the clock slew at one's registers reached 73.2 ps at TT against
# 60 ps (run r12); in run r18 a leaf of the axis's A1 clock did the same in revision A
# (73.8 ps). A leaf buffer further than LEAF_BUFFER_DISTANCE um from the centre of its
# registers is moved there.
#
# The taps that feed the leaf buffers also sit at H-tree points. Where such a point falls on
# an SRAM, the tap lands at the macro's edge, and its net crosses the macro to leaf buffers on
# the far side. In run r14 eight such nets ran from the left edge of the depth buffer's SRAMs
# to leaves on their right. Global routing laid them 2.2 times the length of their placement
# estimate (clknet_6_60: 311 um against about 134), and the routed clock reached those leaves
# up to 106 ps later than the tree's estimate (run r15). A tap that feeds three or more tree
# buffers and no register, and lies further than TAP_BUFFER_DISTANCE um from the centre of its
# loads, is moved to that centre: one net of the level above then crosses the macro in place
# of several. Binary branches of the H-tree (two loads) keep their places.
#
# Either moves with the tree's dummy loads on its net.

proc move_tree_buffers {kind limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set others 0
    set sum_x 0.0
    set sum_y 0.0
    set dummies {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      if {$kind eq "leaf"} {
        set counted [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
      } else {
        set counted [regexp {^BUF} [$master getName]]
      }
      if {$counted} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      } else {
        incr others
      }
    }
    if {$others > 0 || $loads < ($kind eq "leaf" ? 1 : 3)} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$output getAvgXY] found x y
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$distance <= $limit_um} {
      continue
    }
    foreach moving [list $inst {*}$dummies] {
      $moving setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
      $moving setPlacementStatus PLACED
    }
    incr moves
    puts [format "Clock tree: %s buffer %s moved %.1f um to the centre of its %d loads, with %d dummy loads" \
      $kind [$inst getName] $distance $loads [llength $dummies]]
  }
  puts "Clock tree: $moves $kind buffers moved to their loads"
  if {$moves} {
    detailed_placement
  }
}
