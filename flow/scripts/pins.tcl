# ==============================================================================
# pins.tcl: port sides by prefix
# ==============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# West and east pins start at revision B's core, one core margin above the south strip that
# revision B gives up. Run r19 put sp_data[113] on the strip's top edge, revision B's die
# edge, and revision B's detailed route could not reach it (DRT-0255, run rb3).
set strip [expr {2.16 * ceil(0.05 * $die_height / 2.16 - 1e-9)}]
set core_margin [expr {([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / double($dbu)}]
set side_range [format "%.3f-%.3f" [expr {$strip + $core_margin}] $die_height]

set west  {}
set north {}
set east  {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    sp_*    { lappend west $name }
    dp_*    { lappend north $name }
    bl_*    { lappend east $name }
    default { lappend south $name }
  }
}

set_io_pin_constraint -pin_names $west  -region left:$side_range
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east  -region right:$side_range
set_io_pin_constraint -pin_names $south -region bottom:*

puts "Pin sides: [llength $west] west, [llength $north] north, [llength $east] east, [llength $south] south"
