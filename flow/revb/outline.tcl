# ==============================================================================
# outline.tcl: revision A's outline less the south strip
# ==============================================================================

source $::env(REVB_SCRIPTS)/pin_file.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Revision A's repair, port, clock-tree and hold buffers are removed before the cells are
# counted. Placement, the tree and the repairs insert revision B's own.
eliminate_dead_logic
remove_buffers

# ---- revision A's die and core
set table [read_pin_file $::env(REVB_PIN_TABLE)]
lassign [dict get $table die]  die_left  die_bottom  die_right  die_top
lassign [dict get $table core] core_left core_bottom core_right core_top

# The strip is the smallest multiple of 2.16 um (8 rows, 45 M4 pitches) that is at least 5%
# of revision A's die height, so rows and tracks keep revision A's origin.
set strip [expr {2.16 * ceil(0.05 * ($die_top - $die_bottom) / 2.16 - 1e-9)}]

set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" $die_left [expr {$die_bottom + $strip}] $die_right $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left [expr {$core_bottom + $strip}] $core_right $core_top]

# ---- cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom - $strip)}]

puts [format "Outline: strip %.2f um, die %s, core %s" $strip $::env(DIE_AREA) $::env(CORE_AREA)]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
        $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
