# ==============================================================================
# leaf_splits.tcl: wide leaf nets of the tree split in two
# ==============================================================================

# Sign-off holds clock pins to 60 ps of slew at TT, and a leaf net's slew is mostly its wire's.
# On run r18's tree six buffers drove registers spread over 61.8 to 127.4 um (half-perimeter),
# an axis A1 leaf 12 registers over 127.4 um. A tree buffer whose loads are all registers and
# span more than LEAF_SPLIT_SPAN um is split: the registers beyond the median along the longer
# side go to a copy of the buffer at their centre, fed from the same net.

proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set splits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {$others > 0 || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {double($width + $height) / $dbu}]
    if {$span <= $limit_um} {
      continue
    }

    # The half away from the buffer moves to the copy
    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    lassign [$output getAvgXY] found buffer_x buffer_y
    set low  [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set median [lindex $ordered $half $axis]
    set buffer_position [expr {$axis == 1 ? $buffer_x : $buffer_y}]
    set moving [expr {$buffer_position < $median ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $moving {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }

    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $net
    foreach sink $moving {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {int($sum_x / [llength $moving])}] [expr {int($sum_y / [llength $moving])}]
    $copy setPlacementStatus PLACED
    incr splits
    puts [format "Clock tree: leaf %s (%d registers over %.1f um) split, %d registers to %s" \
      [$inst getName] [llength $sinks] $span [llength $moving] $name]
  }
  puts "Clock tree: $splits wide leaves split"
  if {$splits} {
    detailed_placement
  }
}
