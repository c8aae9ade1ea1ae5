# ==============================================================================
# edit.tcl: two neighbouring south pins swapped
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. pin_shapes.tcl]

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
set first_shape  [shape_of $first]
set second_shape [shape_of $second]
reshape $first  $second_shape
reshape $second $first_shape

odb::write_db $db $::env(BAD_DB)
puts "Swapped south pins [$first getName] and [$second getName]"
