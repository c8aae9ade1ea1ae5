# ==============================================================================
# edit.tcl: revision A's lowest west pin moved down to the strip's top edge
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. pin_shapes.tcl]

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
set step   [expr {[$die yMin] + $strip - $lowest}]
shift_pin $chosen $step

odb::write_db $db $::env(BAD_DB)
puts [format "Moved %s by %.3f um to y = %.3f um" [$chosen getName] [expr {$step / double($dbu)}] \
        [expr {([$die yMin] + $strip) / double($dbu)}]]
