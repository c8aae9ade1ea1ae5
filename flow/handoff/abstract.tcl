# ==============================================================================
# abstract.tcl: LEF abstract of the block
# ==============================================================================

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set digits [expr {int(ceil(log10($unit)))}]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ==============================================================================
# Die off the origin
# ==============================================================================

# write_abstract_lef takes the die's upper-right corner as the SIZE and keeps the database's
# frame, with no ORIGIN. Revision B's die starts above the origin, so its shapes are moved to
# the die's lower-left corner and the SIZE is set to the die's width and height.
set dx [expr {[$die xMin] / $unit}]
set dy [expr {[$die yMin] / $unit}]

proc moved {values} {
  global dx dy digits
  set result {}
  foreach {x y} $values {
    lappend result [format %.*f $digits [expr {$x - $dx}]] [format %.*f $digits [expr {$y - $dy}]]
  }
  return $result
}

if {[$die xMin] != 0 || [$die yMin] != 0} {
  set file [open $::env(HANDOFF_LEF)]
  set lines [split [read $file] \n]
  close $file

  set inside 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*MACRO\s} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^(\s*)SIZE\s} $line -> indent]} {
      set line [format "%sSIZE %.*f BY %.*f ;" $indent $digits [expr {[$die dx] / $unit}] \
        $digits [expr {[$die dy] / $unit}]]
    } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      set line "${indent}RECT  [join [moved [list $x1 $y1 $x2 $y2]]] ;"
    } elseif {$inside && [regexp {^(\s*)POLYGON\s+(.*\S)\s*;\s*$} $line -> indent points]} {
      set line "${indent}POLYGON  [join [moved $points]] ;"
    } elseif {$inside && [regexp {^(\s*)VIA\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x y name]} {
      set line "${indent}VIA [join [moved [list $x $y]]] $name ;"
    } elseif {$inside && [regexp {^\s*(ORIGIN|RECT|POLYGON|VIA)\M} $line]} {
      error "abstract.tcl: LEF line not moved: $line"
    }
    lappend edited $line
  }

  set file [open $::env(HANDOFF_LEF) w]
  puts -nonewline $file [join $edited \n]
  close $file
  puts [format "handoff abstract: shapes moved by (%.4f, %.4f) um to the die's lower-left corner" \
    [expr {0.0 - $dx}] [expr {0.0 - $dy}]]
}
