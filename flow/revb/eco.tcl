# ==============================================================================
# eco.tcl: revision A's ECO stage, frozen moves
# ==============================================================================

source $::env(REVB_SCRIPTS)/repair_moves.tcl
source $::env(FLOW_SCRIPTS)/eco.tcl
