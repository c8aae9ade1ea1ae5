# ==============================================================================
# upsize.tcl: every third logic cell at its family's largest size
# ==============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# Largest master of each family and flavour
set largest [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.+)x[0-9p]+[a-z]?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavour]} {
      continue
    }
    set key "$family$flavour [pin_names $master]"
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {![dict exists $largest $key] || $area > [lindex [dict get $largest $key] 1]} {
      dict set largest $key [list $master $area]
    }
  }
}

set index   0
set upsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 3 != 1} {
    continue
  }
  if {![regexp {^(.+)x[0-9p]+[a-z]?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavour]} {
    continue
  }
  set target [lindex [dict get $largest "$family$flavour [pin_names $master]"] 0]
  if {$target eq $master} {
    continue
  }
  if {![$inst swapMaster $target]} {
    puts "[$inst getName] cannot take [$target getName]"
    exit 1
  }
  incr upsized
}
if {$upsized == 0} {
  puts "No cell upsized"
  exit 1
}
puts "Upsized $upsized of $index logic cells"

write_db $::env(BAD_DB)
