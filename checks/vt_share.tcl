# ==============================================================================
# vt_share.tcl: SLVT share of the standard cells
# ==============================================================================

set max_share 25.0

# ==============================================================================
# Database
# ==============================================================================

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  puts "VT FAIL no database given (DB)"
  exit 1
}
set db_file $::env(DB)
if {![file exists $db_file]} {
  puts "VT FAIL database $db_file not found"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# ==============================================================================
# Cell count
# ==============================================================================

# Fill, decap, taps and end caps carry no logic, so the share is taken over the
# logic cells alone. Tie cells drive netlist constants and are counted.
set count      [dict create SLVT 0 LVT 0 RVT 0]
set physical   0
set macros     0
set unknown    {}
set unexpected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
  } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend unexpected "[$inst getName] ($name, class $type)"
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict incr count [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]

# ==============================================================================
# Report
# ==============================================================================

puts "Database        $db_file"
puts [format "%-15s %8s %8s" Flavour Cells Share]
foreach flavour {SLVT LVT RVT} {
  set cells [dict get $count $flavour]
  set share [expr {$total > 0 ? 100.0 * $cells / $total : 0.0}]
  puts [format "%-15s %8d %7.2f%%" $flavour $cells $share]
}
puts [format "%-15s %8d" Total $total]
puts [format "%-15s %8d   not counted" Physical-only $physical]
puts [format "%-15s %8d   not counted" Macros $macros]

foreach entry [lrange $unexpected 0 9] {
  puts "Unexpected master class: $entry"
}
foreach entry [lrange $unknown 0 9] {
  puts "No VT flavour: $entry"
}

if {[llength $unexpected] > 0} {
  puts "VT FAIL master class neither standard cell nor macro on [llength $unexpected] instances"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "VT FAIL no VT flavour on [llength $unknown] of [expr {$total + [llength $unknown]}] standard cells"
  exit 1
}
if {$total == 0} {
  puts "VT FAIL no standard cells in $db_file"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$slvt_share > $max_share} {
  puts [format "VT FAIL SLVT share %.2f%% above the %.0f%% limit (%d of %d cells)" \
    $slvt_share $max_share [dict get $count SLVT] $total]
  exit 1
}
puts [format "SLVT share      %.2f%% of %d cells, limit %.0f%%" $slvt_share $total $max_share]
puts "VT PASS"
