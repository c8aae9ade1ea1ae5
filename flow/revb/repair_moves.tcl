# ==============================================================================
# repair_moves.tcl: repair_timing without gate cloning or pin swaps
# ==============================================================================

# Revision A's hooks call repair_timing with every move. Wrapped here, each call of this
# session leaves out gate cloning and pin swaps, which would change the frozen netlist's logic.
if {[info commands revb_repair_timing] eq ""} {
  rename repair_timing revb_repair_timing
  proc repair_timing {args} {
    revb_repair_timing {*}$args -skip_gate_cloning -skip_pin_swap
  }
}
