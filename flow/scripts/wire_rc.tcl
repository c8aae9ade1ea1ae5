# ==============================================================================
# wire_rc.tcl: layer and wire parasitics for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is estimated at M5's 19 ohm/um
# instead. The router is not held to that layer, and r19's routed tree also uses M3.
set_wire_rc -clock -layer M5
