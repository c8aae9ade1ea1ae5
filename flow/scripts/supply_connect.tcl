# ==============================================================================
# supply_connect.tcl: new cells onto the supply nets
# ==============================================================================

# Buffers added by repair and legalization have open supply pins until the final report's own
# global_connect, so each saved stage connects them here.
global_connect
