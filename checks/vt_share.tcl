# ----------------------------------------------------------------------------
# vt_share.tcl : SLVT share of the standard cells
# ----------------------------------------------------------------------------
# Usage: openroad -exit -no_init checks/vt_share.tcl with DB=<odb> and
# optional MAX_PCT (default 25).

set db_file $::env(DB)
set max_pct 25.0
if {[info exists ::env(MAX_PCT)]} {
  set max_pct $::env(MAX_PCT)
}

if {![file exists $db_file]} {
  puts "VT FAIL database $db_file not found"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Count logic cells only
set total 0
set slvt 0
set lvt 0
set rvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr total
  set name [$master getName]
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  } elseif {[string match "*_ASAP7_75t_L" $name]} {
    incr lvt
  } elseif {[string match "*_ASAP7_75t_R" $name]} {
    incr rvt
  }
}

if {$total == 0} {
  puts "VT FAIL no logic cells in $db_file"
  exit 1
}
set pct [expr {100.0 * $slvt / $total}]
puts [format "VT cells %d  SLVT %d (%.1f%%)  LVT %d  RVT %d  limit %.1f%%" \
  $total $slvt $pct $lvt $rvt $max_pct]
if {$pct > $max_pct} {
  puts "VT FAIL SLVT share above the limit"
  exit 1
}
puts "VT PASS"
