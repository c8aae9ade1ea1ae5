# ==============================================================================
# place_repair.tcl: revision A's setup repair before the tree, frozen moves
# ==============================================================================

source $::env(REVB_SCRIPTS)/repair_moves.tcl
source $::env(FLOW_SCRIPTS)/place_repair.tcl
