# ==============================================================================
# config.mk: ORFS settings for revision B of the vsu block
# ==============================================================================

# Revision A's settings are read first, and only revision B's changes follow. Revision A's
# file takes the project root from DESIGN_CONFIG, one folder short from here, so the root is
# fixed before the include and the assignment there is ignored.
override PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
include $(PROJECT_ROOT)/flow/config.mk

export REVB_SCRIPTS := $(PROJECT_ROOT)/flow/revb

# ==============================================================================
# Synthesis
# ==============================================================================

# Revision A's frozen netlist stands in for synthesis. mk/revb.mk unpacks it into the work
# folder and passes the path as REVB_NETLIST_FILE.
export SYNTH_NETLIST_FILES = $(REVB_NETLIST_FILE)
export VERILOG_FILES       =

# Revision A's synthesis settings, back to ORFS's defaults
undefine FILELISTS
undefine ABC_CLOCK_PERIOD_IN_PS
undefine SYNTH_HDL_FRONTEND
undefine SYNTH_HIERARCHICAL
undefine SYNTH_MINIMUM_KEEP_SIZE
undefine ADDER_MAP_FILE
undefine SYNTH_ARGS

# ==============================================================================
# Floorplan
# ==============================================================================

# Revision A's die and core with the south edge moved up by the strip, from revision A's pin
# table (REVB_PIN_TABLE, written by pin_table.tcl). The pins are placed from the same table
# at the floorplan, so the pin placer of the placement stage finds every pin fixed.
export PRE_FLOORPLAN_TCL = $(REVB_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL     = $(REVB_SCRIPTS)/pins.tcl

# Revision A's scan flop swap and outline targets
undefine POST_FLOORPLAN_TCL
undefine CORE_UTILIZATION_TARGET
undefine CORE_ASPECT_TARGET

# The frozen netlist has one tie cell per load already, and a new tie cell would be a clone.
export SKIP_REPAIR_TIE_FANOUT = 1

# Setup repair leaves out gate cloning and pin swaps, which the frozen netlist does not allow.
# These two reach ORFS's own repairs, and revision A's hooks are wrapped by repair_moves.tcl.
export SKIP_GATE_CLONING = 1
export SKIP_PIN_SWAP     = 1

# ==============================================================================
# Placement
# ==============================================================================

# The chains stay as the frozen netlist has them, since revision A's scan stitch is not run.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL       = $(REVB_SCRIPTS)/place_repair.tcl

# Revision A's pin placement and scan stitch
undefine PRE_IO_PLACEMENT_TCL
undefine SCAN_CHAINS_CORE
undefine SCAN_CHAINS_CFG
undefine SCAN_ORDER_BIN

# ==============================================================================
# Clock tree
# ==============================================================================

export POST_CTS_TCL = $(REVB_SCRIPTS)/cts_post.tcl

