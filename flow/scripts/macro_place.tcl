# ==============================================================================
# macro_place.tcl: SRAM arrangement by data flow
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set halo  $::env(MACRO_HALO)

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]

# Revision B gives up the smallest multiple of 2.16 um that is at least 5% of the die height,
# so no macro stands in that south strip.
set strip [expr {2.16 * ceil(0.05 * $die_height / 2.16 - 1e-9)}]

# ---- macros by master, in instance-name order
# Names sort buffer by buffer (g_buffer[p].g_record[j]), so each consecutive pair is the two
# banks of one buffer.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set depth_tiles   [macros_of fakeram7_64x256]
set record_banks  [macros_of fakeram_256x128]
set link_banks    [macros_of fakeram7_256x32]
set transmittance [macros_of fakeregfile_32x46]

foreach {group count} [list depth_tiles 2 record_banks 4 link_banks 4 transmittance 3] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 911 "Expected $count macros for $group, found [llength [set $group]]"
  }
}

proc macro_width {inst}  { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set placements {}

# ---- spacing
# Facing banks share one channel for both pin edges and their hold buffers. Banks that stand
# back to back keep only the halo between them.
set intake_width   [expr {0.10 * ($core_right - $core_left)}]
set record_channel 10.0
set link_channel   8.0
set walker_gap     6.0
set back_gap       $halo
set bottom         [expr {max($core_bottom, $strip) + $halo}]
set top            [expr {$core_top - $halo}]

# ---- record banks: one facing pair a buffer, between the intake and the walker
set record_width [macro_width [lindex $record_banks 0]]
set x [expr {$core_left + $intake_width}]
foreach {west east} $record_banks {
  lappend placements [list $west $x $bottom MY]
  lappend placements [list $east [expr {$x + $record_width + $record_channel}] $bottom R0]
  set x [expr {$x + 2 * $record_width + $record_channel + $back_gap}]
}
set walker_left [expr {$x - $back_gap + $walker_gap}]

# ---- link banks: one facing pair a buffer, south of the walker
set link_width [macro_width [lindex $link_banks 0]]
set x $walker_left
foreach {west east} $link_banks {
  lappend placements [list $west $x $bottom MY]
  lappend placements [list $east [expr {$x + $link_width + $link_channel}] $bottom R0]
  set x [expr {$x + 2 * $link_width + $link_channel + $back_gap}]
}
set links_right [expr {$x - $back_gap}]

# ---- depth tiles: north edge, pins outward to the depth intake and to the lanes
set depth_width  [macro_width [lindex $depth_tiles 0]]
set depth_bottom [expr {$top - [macro_height [lindex $depth_tiles 0]]}]
lappend placements [list [lindex $depth_tiles 0] $walker_left $depth_bottom R0]
lappend placements [list [lindex $depth_tiles 1] [expr {$walker_left + $depth_width + $back_gap}] $depth_bottom MY]

# ---- transmittance register files: a column in the lane array, pins east to the update stage
set file_width  [macro_width [lindex $transmittance 0]]
set file_height [macro_height [lindex $transmittance 0]]
set file_gap    [expr {2 * $halo}]
set stack       [expr {3 * $file_height + 2 * $file_gap}]
set x [expr {($links_right + $core_right) / 2.0 - $file_width / 2.0}]
set y [expr {($bottom + $depth_bottom - $halo - $stack) / 2.0}]
foreach file $transmittance {
  lappend placements [list $file $x $y MY]
  set y [expr {$y + $file_height + $file_gap}]
}

# ---- place and fix
foreach placement $placements {
  lassign $placement inst x y orientation
  set right [expr {$x + [macro_width $inst]}]
  set upper [expr {$y + [macro_height $inst]}]
  if {$x < $core_left || $right > $core_right || $y < $bottom || $upper > $core_top} {
    utl::error FLW 912 [format "%s does not fit: %.2f %.2f to %.2f %.2f" [$inst getName] $x $y $right $upper]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

puts [format "Macro placement: strip %.2f um, records to x %.2f, links to x %.2f, depth from y %.2f" \
        $strip [expr {$walker_left - $walker_gap}] $links_right $depth_bottom]
