# ==============================================================================
# swap_to_slvt.tcl: a third of the logic cells moved to SLVT
# ==============================================================================

read_db $::env(SOURCE_DB)
read_lef -library $::env(SLVT_LEF)
set db    [ord::get_db]
set block [ord::get_db_block]

# Every third LVT or RVT logic cell
set index   0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
    continue
  }
  if {[incr index] % 3 != 1} {
    continue
  }
  set slvt_master [$db findMaster ${base}SL]
  if {$slvt_master eq "NULL" || $slvt_master eq ""} {
    puts "No SLVT twin of [$master getName]"
    exit 1
  }
  if {![$inst swapMaster $slvt_master]} {
    puts "[$inst getName] cannot take [$slvt_master getName]"
    exit 1
  }
  incr swapped
}
if {$swapped == 0} {
  puts "No cell moved to SLVT"
  exit 1
}
puts "Moved $swapped of $index LVT and RVT cells to SLVT"

write_db $::env(BAD_DB)
