# ==============================================================================
# pins.tcl: signal pin table of the block (CSV, um)
# ==============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set digits [expr {int(ceil(log10($unit)))}]
set die [$block getDieArea]

proc um {value} {
  global unit digits
  return [format "%.*f" $digits [expr {$value / $unit}]]
}

# ==============================================================================
# Pin shapes
# ==============================================================================

# Supply pins are straps across the block, so they are left to the LEF abstract
set order {west 0 north 1 east 2 south 3}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMax]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMax]
      } else {
        error "pin [$bterm getName] at ([um [$box xMin]], [um [$box yMin]]) touches no die edge"
      }
      # Clockwise from the south-west corner
      if {$edge in {west north}} {
        set key [expr {[dict get $order $edge] * 1e9 + $along}]
      } else {
        set key [expr {[dict get $order $edge] * 1e9 - $along}]
      }
      lappend rows [list $key [join [list [$bterm getName] $direction [[$box getTechLayer] getName] \
        $edge [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]] ,]]
    }
  }
  if {$boxes == 0} {
    error "pin [$bterm getName] has no shape"
  }
}

# ==============================================================================
# Pin file
# ==============================================================================

set file [open $::env(HANDOFF_PINS) w]
puts $file "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $file "name,direction,layer,edge,x,y,width,height"
foreach row [lsort -real -index 0 $rows] {
  puts $file [lindex $row 1]
}
close $file
puts "handoff pins: [llength $rows] signal pin shapes"
