# ==============================================================================
# edit.tcl: two neighbouring south pins swapped
# ==============================================================================

set db    [odb::dbDatabase_create]
set block [[odb::read_db $db $::env(SOURCE_DB)] getChip]
set block [$block getBlock]
set die   [$block getDieArea]

# ---- south pins west to east
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    lappend south [list $bterm [$box xMin]]
  }
}
if {[llength $south] < 2} {
  puts "Fewer than two south pins in $::env(SOURCE_DB)"
  exit 1
}
set south [lsort -integer -index 1 $south]
set index [expr {[llength $south] / 2}]
set first  [lindex $south [expr {$index - 1}] 0]
set second [lindex $south $index 0]

# ---- each pin on the other's shape
proc shape_of {bterm} {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc reshape {bterm shape} {
  set bpin   [lindex [$bterm getBPins] 0]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus $status
  odb::dbBox_create $bpin {*}$shape
}

set first_shape  [shape_of $first]
set second_shape [shape_of $second]
reshape $first  $second_shape
reshape $second $first_shape

odb::write_db $db $::env(BAD_DB)
puts "Swapped south pins [$first getName] and [$second getName]"
