# ==============================================================================
# cts_pre.tcl: SRAM clock pins off the tree
# ==============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs well before the
# flops. Their clock pins are taken off here and hung on the register tree in cts_post.tcl.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[regexp {^[rw]?clk$} $term] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] $term [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# ---- clock gates
# The RTL's wrapper gives every gate ICGx1_ASAP7_75t_R, the slowest gate in the library, at the
# head of each gated subtree. The tree is built on ICGx2 in SLVT instead; the legalisation
# after the tree makes room for the wider cell.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock tree: $gates clock gates swapped to ICGx2_ASAP7_75t_SL"
