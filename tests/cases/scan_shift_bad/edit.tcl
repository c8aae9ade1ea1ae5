# ==============================================================================
# edit.tcl: chain 5 cut, one chain 9 scan enable held low
# ==============================================================================

set block [ord::get_db_block]

# Flop at a position of a chain (1 for the first), through buffers and inverters
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 1} {$count <= $position} {incr count} {
    set flop  ""
    set queue [list $net]
    while {$flop eq "" && [llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          set flop $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$flop eq ""} {
      error "scan chain $chain ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# ---- constant low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low

# ---- chain 5 cut before its 400th flop
set cut [chain_flop $block 5 400]
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect $low
puts "scan_shift_bad: SI of [$cut getName] (chain 5) tied low"

# ---- chain 9 flop 500 loads D while shifting
set held [chain_flop $block 9 500]
[$held findITerm SE] disconnect
[$held findITerm SE] connect $low
puts "scan_shift_bad: SE of [$held getName] (chain 9) tied low"
