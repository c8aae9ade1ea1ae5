# ==============================================================================
# outline.tcl: die and core from cell area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Timing-driven global placement removes the synthesis buffers anyway, so they are removed
# here and the outline counts the netlist that placement starts from.
eliminate_dead_logic
remove_buffers

# ---- cell and macro area, flops counted as their scan twins
set lib_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set lib_masters [$master getName] $master
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[string match "*WELLTAP" [$master getType]]} {
    continue
  }
  set twin [regsub {^DFF([HL])QNx([0-9])} $name {SDF\1x\2}]
  if {$twin ne $name && [dict exists $lib_masters $twin]} {
    set master [dict get $lib_masters $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---- grids
# Heights are multiples of 2.16 um (8 rows, 45 M4 pitches) and widths of 0.432 um (8 sites,
# 9 M5 pitches), so the south strip of revision B and both outlines share rows and tracks.
set height_grid  2.16
set width_grid   0.432
set margin_x     1.296
set margin_y     1.08

set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect      $::env(CORE_ASPECT_TARGET)
set core_target [expr {$macro_area + $cell_area / $utilization}]

# ---- die of aspect 1.6 whose core holds the target area
set die_height [expr {sqrt($core_target / $aspect)}]
for {set step 0} {$step < 20} {incr step} {
  set die_width  [expr {$aspect * $die_height}]
  set core_area  [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
  set die_height [expr {$die_height * sqrt($core_target / $core_area)}]
}
set die_height [expr {$height_grid * round($die_height / $height_grid)}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width  [expr {$core_target / $core_height}]
set die_width   [expr {$width_grid * round(($core_width + 2 * $margin_x) / $width_grid)}]
set core_width  [expr {$die_width - 2 * $margin_x}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set expected [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Outline: cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, utilization %.2f%%" \
        $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $expected]
