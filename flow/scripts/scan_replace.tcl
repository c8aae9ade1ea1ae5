# ==============================================================================
# scan_replace.tcl: plain flops to scan flops
# ==============================================================================

# dbInst swapMaster refuses masters with other terminals, so each flop is rebuilt as its scan
# twin (DFFHQNx* to SDFHx*, DFFLQNx* to SDFLx*) on the same nets and renamed. SE and SI stay
# open until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[0-9]} $name]} {
    lappend flops $inst
  }
}

set swapped 0
foreach flop $flops {
  set plain_master [[$flop getMaster] getName]
  set scan_master  [$db findMaster [regsub {^DFF([HL])QNx([0-9])} $plain_master {SDF\1x\2}]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $plain_master ([$flop getName])"
  }

  set name [$flop getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach term {CLK D QN} {
    set net [[$flop findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan rename $name
  incr swapped
}

set unswapped 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
puts "Scan replace: $swapped flops swapped to scan flops, $unswapped flops kept"
