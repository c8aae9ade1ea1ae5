# ==============================================================================
# pin_table.tcl: pin file of a placed database
# ==============================================================================

# PIN_TABLE_DB names the database (.odb) and PIN_TABLE_FILE the file written. The file has
# the columns of the hand-off pin file (flow/handoff/pins.tcl), in um, with the shape's
# lower-left corner, and gives the core beside the die, since revision B's floorplan needs both.

set source $::env(PIN_TABLE_DB)
set target $::env(PIN_TABLE_FILE)

set block [[[odb::read_db [odb::dbDatabase_create] $source] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Enough decimals for one database unit
set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  global dbu digits
  format "%.*f" $digits [expr {$value / double($dbu)}]
}

# ---- pins by edge
set rows {}
set order {west 0 north 1 east 2 south 3}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "$name has [llength $bpins] pins, and one shape in one pin is expected"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE"} {
    error "$name is not placed in $source"
  }
  set box [lindex [$bpin getBoxes] 0]

  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    error "$name does not touch the die edge"
  }

  lappend rows [list [dict get $order $edge] $along $name [string tolower [$bterm getIoType]] \
                  [[$box getTechLayer] getName] $edge [um [$box xMin]] [um [$box yMin]] \
                  [um [$box getDX]] [um [$box getDY]]]
}
if {[llength $rows] == 0} {
  error "$source has no signal pins"
}

# ---- write
set handle [open $target w]
puts $handle "# Pin file written by flow/revb/pin_table.tcl from [file tail $source]"
puts $handle "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $handle "# core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $handle "name,direction,layer,edge,x,y,width,height"
foreach row [lsort -index 0 -integer [lsort -index 1 -integer $rows]] {
  puts $handle [join [lrange $row 2 end] ,]
}
close $handle

puts "Pin table: [llength $rows] pins of [file tail $source] written to $target"
