# ==============================================================================
# edit.tcl: one west pin moved up by one track
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. pin_shapes.tcl]

set db    [odb::dbDatabase_create]
set block [[odb::read_db $db $::env(SOURCE_DB)] getChip]
set block [$block getBlock]
set die   [$block getDieArea]

# ---- the west pin nearest the middle of the edge
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set chosen ""
set best   inf
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin] && abs([$box yCenter] - $middle) < $best} {
    set chosen $bterm
    set best [expr {abs([$box yCenter] - $middle)}]
  }
}
if {$chosen eq ""} {
  puts "No west pin in $::env(SOURCE_DB)"
  exit 1
}

# ---- next track of its layer
set bpin   [lindex [$chosen getBPins] 0]
set shape  [lindex [$bpin getBoxes] 0]
set layer  [$shape getTechLayer]
set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
set track  ""
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y > $center} {
    set track $y
    break
  }
}
if {$track eq ""} {
  puts "No [$layer getName] track above [$chosen getName]"
  exit 1
}
set step [expr {$track - $center}]

shift_pin $chosen $step

odb::write_db $db $::env(BAD_DB)
puts [format "Moved %s up by one %s track, %.3f um" [$chosen getName] [$layer getName] \
        [expr {$step / double([$block getDbUnitsPerMicron])}]]
