# ==============================================================================
# pin_shapes.tcl: pin shapes read and replaced, for the pin check's bad cases
# ==============================================================================

proc shape_of {bterm} {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# The pin is created again, since a placed pin's box cannot be moved
proc reshape {bterm shape} {
  set bpin   [lindex [$bterm getBPins] 0]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus $status
  odb::dbBox_create $bpin {*}$shape
}

# The shape moved up by step database units
proc shift_pin {bterm step} {
  lassign [shape_of $bterm] layer x0 y0 x1 y1
  reshape $bterm [list $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
}
