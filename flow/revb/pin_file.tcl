# ==============================================================================
# pin_file.tcl: reader of a pin file
# ==============================================================================

# Returns a dictionary with die and core (x0 y0 x1 y1) and pins, a list of dictionaries with
# name, direction, layer, edge, x, y, width and height, as pin_table.tcl writes them.
proc read_pin_file {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set columns {name direction layer edge x y width height}
  set table [dict create pins {}]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[regexp {^#\s*(die|core)\s+(.*)$} $line -> key values]} {
      set box [regexp -all -inline {\S+} $values]
      if {[llength $box] != 4 || [llength [lsearch -all -not -regexp $box {^-?[0-9]+(\.[0-9]+)?$}]]} {
        error "$path line $number is no box: $line"
      }
      dict set table $key $box
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#" || $line eq [join $columns ,]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 8 || [lindex $fields 3] ni {west north east south}} {
      error "$path line $number is no pin line: $line"
    }
    set pin [dict create]
    foreach field $columns value $fields {
      dict set pin $field $value
    }
    foreach field {x y width height} {
      if {![string is double -strict [dict get $pin $field]]} {
        error "$path line $number: $field is no number"
      }
    }
    dict lappend table pins $pin
  }
  foreach key {die core} {
    if {![dict exists $table $key]} {
      error "$path has no $key line"
    }
  }
  if {[llength [dict get $table pins]] == 0} {
    error "$path lists no pins"
  }
  return $table
}
