# ==============================================================================
# edit.tcl: revision A's lowest west pin moved down to the strip's top edge
# ==============================================================================

set db    [odb::dbDatabase_create]
set block [[odb::read_db $db $::env(SOURCE_DB)] getChip]
set block [$block getBlock]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ---- the lowest west pin
set chosen ""
set lowest inf
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin] && [$box yMin] < $lowest} {
    set chosen $bterm
    set lowest [$box yMin]
  }
}
if {$chosen eq ""} {
  puts "No west pin in $::env(SOURCE_DB)"
  exit 1
}

# ---- bottom edge on the strip's top, where revision B's die edge lies
# Run r19 put sp_data[113] there, and revision B's detailed route could not reach it.
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set strip  [expr {round(2.16 * ceil(0.05 * $height / 2.16 - 1e-9) * $dbu)}]
set bpin   [lindex [$chosen getBPins] 0]
set shape  [lindex [$bpin getBoxes] 0]
set layer  [$shape getTechLayer]
set step   [expr {[$die yMin] + $strip - [$shape yMin]}]

set box    [list [$shape xMin] [expr {[$shape yMin] + $step}] [$shape xMax] [expr {[$shape yMax] + $step}]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $chosen]
$bpin setPlacementStatus $status
odb::dbBox_create $bpin $layer {*}$box

odb::write_db $db $::env(BAD_DB)
puts [format "Moved %s by %.3f um to y = %.3f um" [$chosen getName] [expr {$step / double($dbu)}] \
        [expr {[lindex $box 1] / double($dbu)}]]
