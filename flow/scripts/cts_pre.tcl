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
