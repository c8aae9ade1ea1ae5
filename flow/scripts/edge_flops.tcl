# ==============================================================================
# edge_flops.tcl: west and east port flops beside their pins
# ==============================================================================

# The sp_ budget leaves about 300 ps inside the block, so each sp_ register is held beside its
# pin during global placement, within EDGE_FLOP_DEPTH of the west edge. The bl_ registers are
# held at the east edge alike. edge_release.tcl frees them for repair and legalization, so the
# slots fill only half the depth and leave the rest for their moves.

source $::env(FLOW_SCRIPTS)/edge_registers.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set row_height 0.27
set slot       1.4
set depth      $::env(EDGE_FLOP_DEPTH)
set columns    [expr {int(($depth / 2.0 - 0.5) / $slot)}]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set rows        [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $row_height)}]

set halo     $::env(MACRO_HALO)
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                           [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}

set shared [shared_registers {sp_ dp_ bl_ cfg_}]
set held   0

foreach {prefix side} {sp_ west bl_ east} {
  # ---- register heights from their pins
  set targets {}
  dict for {port registers} [edge_registers $prefix $shared] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach register $registers {
      dict lappend targets $register $y
    }
  }

  # ---- nearest free slot along the edge
  set order [lsort -real -index 1 [lmap {register heights} $targets {
    list $register [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  }]]
  set taken {}
  foreach entry $order {
    lassign $entry register y
    set wanted [expr {int(($y - $core_bottom) / $row_height)}]
    set slot_found 0
    for {set offset 0} {$offset < $rows && !$slot_found} {incr offset} {
      foreach row [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
        if {$row < 0 || $row >= $rows} {
          continue
        }
        for {set column 0} {$column < $columns} {incr column} {
          if {[dict exists $taken $row,$column]} {
            continue
          }
          if {$side eq "west"} {
            set x [expr {$core_left + 0.5 + $column * $slot}]
          } else {
            set x [expr {$core_right - 0.5 - ($column + 1) * $slot}]
          }
          set y_row [expr {$core_bottom + $row * $row_height}]
          set blocked 0
          foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x + $slot > $x0 && $x < $x1 && $y_row + $row_height > $y0 && $y_row < $y1} {
              set blocked 1
            }
          }
          if {!$blocked} {
            set slot_found 1
            break
          }
        }
        if {$slot_found} {
          break
        }
      }
    }
    if {!$slot_found} {
      utl::error FLW 921 "No slot at the $side edge for $register"
    }
    dict set taken $row,$column 1
    set inst [$block findInst $register]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y_row * $dbu)}]
    $inst setPlacementStatus FIRM
    incr held
  }
}

puts "Edge flops: $held registers held at the west and east edges"
