# ==============================================================================
# pin_check.tcl: revision B's pins against revision A's
# ==============================================================================

# PIN_REVA and PIN_REVB each name a database (.odb) or a pin file. Coordinates are compared in
# um to a tenth of a database unit.

set tolerance 1e-4
set failures  0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc same {a b} {
  global tolerance
  expr {abs($a - $b) < $tolerance}
}

# ==============================================================================
# Readers
# ==============================================================================

# Both return a dictionary with die and core (x0 y0 x1 y1) and pins by name, each a dictionary
# of direction, layer, edge, x, y, width and height, in um.
proc pins_of_database {path} {
  set block [[[odb::read_db [odb::dbDatabase_create] $path] getChip] getBlock]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set result [dict create pins {}]
  foreach {key box} [list die $die core $core] {
    dict set result $key [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "$name has [llength $bpins] pins in $path, and one shape in one pin is expected"
    }
    if {[[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      error "$name is not placed in $path"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge none
    }
    dict set result pins $name [dict create direction [string tolower [$bterm getIoType]] \
      layer [[$box getTechLayer] getName] edge $edge \
      x [expr {[$box xMin] / $dbu}] y [expr {[$box yMin] / $dbu}] \
      width [expr {[$box getDX] / $dbu}] height [expr {[$box getDY] / $dbu}]]
  }
  return $result
}

# A pin file as flow/revb/pin_table.tcl or the hand-off (flow/handoff/pins.tcl) writes it. The
# hand-off's gives no core.
proc pins_of_file {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set result [dict create pins {}]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[regexp {^#\s*(die|core)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> key x0 y0 x1 y1]} {
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
          error "$path line $number is not understood: $line"
        }
      }
      dict set result $key [list $x0 $y0 $x1 $y1]
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "name,direction,layer,edge,x,y,width,height"} {
      continue
    }
    set fields [split $line ,]
    set numeric [expr {[llength $fields] == 8}]
    foreach value [lrange $fields 4 end] {
      if {![string is double -strict $value]} {
        set numeric 0
      }
    }
    if {!$numeric || [lindex $fields 3] ni {west north east south}} {
      error "$path line $number is not understood: $line"
    }
    lassign $fields name direction layer edge x y width height
    if {[dict exists $result pins $name]} {
      error "$path line $number: $name has a second shape"
    }
    dict set result pins $name [dict create direction [string tolower $direction] layer $layer \
      edge $edge x $x y $y width $width height $height]
  }
  return $result
}

proc read_pins {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no database or pin file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$path ($variable) cannot be read"
  }
  if {[file extension $path] eq ".odb"} {
    set result [pins_of_database $path]
  } else {
    set result [pins_of_file $path]
  }
  if {![dict exists $result die]} {
    error "$path has no die"
  }
  if {[dict size [dict get $result pins]] == 0} {
    error "$path has no signal pins"
  }
  return $result
}

# A pin's differences from the wanted place, as text, or "" when it is there
proc differences {name pin layer edge x y width height} {
  set found {}
  foreach {field wanted} [list layer $layer edge $edge] {
    if {[dict get $pin $field] ne $wanted} {
      lappend found "$field [dict get $pin $field] for $wanted"
    }
  }
  foreach {field wanted} [list x $x y $y width $width height $height] {
    if {![same [dict get $pin $field] $wanted]} {
      lappend found [format "%s %.3f for %.3f" $field [dict get $pin $field] $wanted]
    }
  }
  if {[llength $found]} {
    return "$name: [join $found {, }]"
  }
  return ""
}

# ==============================================================================
# Checks
# ==============================================================================

proc run_checks {} {
  set reva [read_pins PIN_REVA]
  set revb [read_pins PIN_REVB]
  puts "Revision A: $::env(PIN_REVA), [dict size [dict get $reva pins]] pins"
  puts "Revision B: $::env(PIN_REVB), [dict size [dict get $revb pins]] pins"

  # ---- outline and strip
  lassign [dict get $reva die] a_left a_bottom a_right a_top
  lassign [dict get $revb die] b_left b_bottom b_right b_top
  set strip [expr {2.16 * ceil(0.05 * ($a_top - $a_bottom) / 2.16 - 1e-9)}]
  set outline_ok [expr {[same $b_left $a_left] && [same $b_right $a_right] && [same $b_top $a_top]
                        && [same $b_bottom [expr {$a_bottom + $strip}]]}]
  set detail [format "die %.3f %.3f %.3f %.3f" $b_left $b_bottom $b_right $b_top]
  if {[dict exists $reva core] && [dict exists $revb core]} {
    lassign [dict get $reva core] ca_left ca_bottom ca_right ca_top
    lassign [dict get $revb core] cb_left cb_bottom cb_right cb_top
    set outline_ok [expr {$outline_ok && [same $cb_left $ca_left] && [same $cb_right $ca_right]
                          && [same $cb_top $ca_top] && [same $cb_bottom [expr {$ca_bottom + $strip}]]}]
    append detail [format ", core %.3f %.3f %.3f %.3f" $cb_left $cb_bottom $cb_right $cb_top]
  } else {
    append detail ", core not compared (a pin file without it)"
  }
  verdict outline $outline_ok [format "%s, south edge %.3f um above revision A's for a %.3f um strip" \
    $detail [expr {$b_bottom - $a_bottom}] $strip]

  # ---- ports
  set a_pins [dict get $reva pins]
  set b_pins [dict get $revb pins]
  set only_a {}
  set only_b {}
  set turned {}
  dict for {name pin} $a_pins {
    if {![dict exists $b_pins $name]} {
      lappend only_a $name
    } elseif {[dict get $pin direction] ne [dict get $b_pins $name direction]} {
      lappend turned "$name:[dict get $b_pins $name direction]"
    }
  }
  dict for {name pin} $b_pins {
    if {![dict exists $a_pins $name]} {
      lappend only_b $name
    }
  }
  set detail "[dict size $a_pins] signal ports in revision A, [dict size $b_pins] in revision B"
  foreach {label names} [list "only in A" $only_a "only in B" $only_b "direction changed" $turned] {
    if {[llength $names]} {
      append detail "; $label: [llength $names] ([lrange $names 0 4])"
    }
  }
  verdict ports [expr {[llength $only_a] + [llength $only_b] + [llength $turned] == 0}] $detail

  # ---- kept edges
  set by_edge [dict create west {} north {} east {} south {} none {}]
  dict for {name pin} $a_pins {
    dict lappend by_edge [dict get $pin edge] $name
  }
  foreach edge {west north east} {
    set names [dict get $by_edge $edge]
    set off {}
    foreach name $names {
      if {![dict exists $b_pins $name]} {
        lappend off "$name: missing"
        continue
      }
      set wanted [dict get $a_pins $name]
      set found [differences $name [dict get $b_pins $name] [dict get $wanted layer] $edge \
                   [dict get $wanted x] [dict get $wanted y] [dict get $wanted width] [dict get $wanted height]]
      if {$found ne ""} {
        lappend off $found
      }
    }
    verdict $edge [expr {[llength $names] > 0 && [llength $off] == 0}] \
      [format "%d of %d pins at revision A's coordinates, layer and size%s" \
         [expr {[llength $names] - [llength $off]}] [llength $names] \
         [expr {[llength $off] ? "; [join [lrange $off 0 4] {; }]" : ""}]]
  }

  # ---- south edge
  set names [dict get $by_edge south]
  set off {}
  foreach name $names {
    if {![dict exists $b_pins $name]} {
      lappend off "$name: missing"
      continue
    }
    set wanted [dict get $a_pins $name]
    set found [differences $name [dict get $b_pins $name] [dict get $wanted layer] south \
                 [dict get $wanted x] [expr {[dict get $wanted y] + $strip}] \
                 [dict get $wanted width] [dict get $wanted height]]
    if {$found ne ""} {
      lappend off $found
    }
  }
  verdict south [expr {[llength $names] > 0 && [llength $off] == 0}] \
    [format "%d of %d pins at revision A's x, layer and size, %.3f um up%s" \
       [expr {[llength $names] - [llength $off]}] [llength $names] $strip \
       [expr {[llength $off] ? "; [join [lrange $off 0 4] {; }]" : ""}]]

  # ---- south order, west to east
  set a_order [lmap entry [lsort -real -index 1 [lmap name $names {list $name [dict get $a_pins $name x]}]] {lindex $entry 0}]
  set b_south {}
  foreach name $names {
    if {[dict exists $b_pins $name] && [dict get $b_pins $name edge] eq "south"} {
      lappend b_south [list $name [dict get $b_pins $name x]]
    }
  }
  set b_order [lmap entry [lsort -real -index 1 $b_south] {lindex $entry 0}]
  set first ""
  for {set index 0} {$index < [llength $a_order]} {incr index} {
    if {[lindex $a_order $index] ne [lindex $b_order $index]} {
      set first [format "; from position %d, %s stands where revision A has %s" $index \
                   [lindex $b_order $index] [lindex $a_order $index]]
      break
    }
  }
  verdict south_order [expr {[llength $a_order] > 0 && $first eq ""}] \
    "[llength $b_order] of [llength $a_order] south pins on revision B's south edge, west to east as in revision A$first"

  # ---- revision A's side pins clear of the strip
  # A pin on the strip's top edge lies on revision B's die edge, where its detailed route could
  # not reach it (run rb3), so the side pins must start at revision B's core.
  set floor [expr {$a_bottom + $strip}]
  if {[dict exists $reva core]} {
    set floor [expr {[lindex [dict get $reva core] 1] + $strip}]
  }
  set inside {}
  foreach edge {west east} {
    foreach name [dict get $by_edge $edge] {
      set y [dict get $a_pins $name y]
      if {$y < $floor - $::tolerance} {
        lappend inside [format "%s:%.3f" $name $y]
      }
    }
  }
  set stray [dict get $by_edge none]
  verdict strip [expr {[llength $inside] == 0 && [llength $stray] == 0}] \
    [format "no west or east pin of revision A below revision B's core, y = %.3f um%s%s" $floor \
       [expr {[llength $inside] ? "; inside: [lrange $inside 0 4]" : ""}] \
       [expr {[llength $stray] ? "; off every edge: [lrange $stray 0 4]" : ""}]]
}

if {[catch run_checks message]} {
  puts "FAIL read         $message"
  puts "pin_check: the check could not run"
  exit 1
}
puts "pin_check: $failures failed"
exit [expr {$failures > 0}]
