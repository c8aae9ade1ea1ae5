# ==============================================================================
# wire_rc.tcl: layer and wire parasitics for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and up, so it is
# estimated at M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5
