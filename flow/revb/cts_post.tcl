# ==============================================================================
# cts_post.tcl: revision A's steps after the tree, frozen moves
# ==============================================================================

source $::env(REVB_SCRIPTS)/repair_moves.tcl

source $::env(FLOW_SCRIPTS)/cts_post.tcl
