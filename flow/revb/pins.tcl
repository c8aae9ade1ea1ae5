# ==============================================================================
# pins.tcl: revision A's pins, south pins up by the strip
# ==============================================================================

source $::env(REVB_SCRIPTS)/pin_file.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set table [read_pin_file $::env(REVB_PIN_TABLE)]

# The south edge's move is the distance between both dies' bottoms.
set shift [expr {[[$block getDieArea] yMin] / double($dbu) - [lindex [dict get $table die] 1]}]

# ---- place from the table
set placed  {}
set south   0
foreach pin [dict get $table pins] {
  dict with pin {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 971 "Pin $name of revision A's table is not a port of the netlist"
    }
    if {$edge eq "south"} {
      set y [expr {$y + $shift}]
      incr south
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] \
      -pin_size [list $width $height]
    dict set placed $name [list $x $y $width $height]
  }
}

# ---- every port placed, where the table puts it
set missing {}
set moved   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $placed $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $placed $name] x y width height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {abs([$box xMin] - $x * $dbu) > 0.5 || abs([$box yMin] - $y * $dbu) > 0.5
      || abs([$box dx] - $width * $dbu) > 0.5 || abs([$box dy] - $height * $dbu) > 0.5} {
    lappend moved $name
  }
}
if {[llength $missing]} {
  utl::error FLW 972 "[llength $missing] ports are not in revision A's pin table: [lrange $missing 0 9]"
}
if {[llength $moved]} {
  utl::error FLW 973 "[llength $moved] pins did not land at the table's place: [lrange $moved 0 9]"
}

puts [format "Pins: %d placed from revision A's table, %d south pins moved up by %.2f um" \
        [dict size $placed] $south $shift]
