# ==============================================================================
# global_place_post.tcl: scan chains and supplies after global placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

source $::env(FLOW_SCRIPTS)/supply_connect.tcl
