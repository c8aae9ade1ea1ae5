# ==============================================================================
# layout_image.tcl: shapes of a placed database for layout_image.py (taps and fill left out)
# ==============================================================================

read_db $::env(IMAGE_ODB)
set block  [ord::get_db_block]
set handle [open $::env(IMAGE_SHAPES) w]

proc box_line {kind name box} {
  format "%s %s %d %d %d %d" $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $handle [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle [box_line macro [$master getName] [$inst getBBox]]
  } elseif {![string match "*WELLTAP" [$master getType]] && [$master getType] ne "CORE_SPACER"
            && ![string match {DECAP*} [$master getName]] && ![string match {FILLER*} [$master getName]]} {
    set path [lrange [split [string map {\\ ""} [$inst getName]] "/"] 0 end-1]
    puts $handle [box_line cell [expr {[llength $path] ? [join $path "/"] : "-"}] [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      puts $handle [box_line pin [$bterm getName] [$bpin getBBox]]
    }
  }
}
close $handle
