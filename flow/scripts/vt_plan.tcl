# ==============================================================================
# vt_plan.tcl: where SLVT cells may be used
# ==============================================================================

# The flow's libraries are LVT, with the RVT clock gate and port driver, and SLVT beside them
# (ASAP7_USE_VT in flow/config.mk). SLVT is dont-use for synthesis, placement, the clock tree
# and every hold repair. Setup repair after the tree and in the ECO stage may swap a
# combinational cell to SLVT: the flavours share footprint and pins (their LEFs differ only in
# the implant layers), so a swap moves no cell and needs no new wire. Flops, latches, clock
# gates, tie, tap and fill cells stay off SLVT, and so do the sizes that DONT_USE_CELLS bars in
# every flavour.

proc vt_slvt_cells {} {
  set cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|TAPCELL|FILL|DECAP)} $name]
        || [string match *x1p* $name] || [string match *xp* $name]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# SLVT free for a setup repair
proc vt_free_slvt {} {
  set cells [vt_slvt_cells]
  if {[llength $cells] == 0} {
    utl::error FLW 960 "vt_plan: no SLVT library cells loaded"
  }
  unset_dont_use $cells
  puts "vt_plan: [llength $cells] SLVT cells free for setup repair"
}

# SLVT barred again, before hold repair and legalisation
proc vt_bar_slvt {} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Cells by flavour in the block, for the stage's log
proc vt_report {label} {
  set count [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    }
  }
  set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
  puts [format "vt_plan %s: %d SLVT of %d logic cells (%.2f%%), %d RVT" $label \
    [dict get $count SL] $total [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}] \
    [dict get $count R]]
}
