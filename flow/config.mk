# ==============================================================================
# config.mk: ORFS settings for the vsu block
# ==============================================================================

PROJECT_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))..)
ASAP7_DIR           := $(FLOW_HOME)/platforms/asap7
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME     = vsu
export DESIGN_NICKNAME = vsu
export PLATFORM        = asap7

# ==============================================================================
# Libraries
# ==============================================================================

# SLVT is loaded beside LVT for Vt swaps in setup repair after the tree and in the ECO stage.
# It is dont-use everywhere else (mk/flow.mk); flow/scripts/vt_plan.tcl gives the rule.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)

# The RTL's clock gate is ICGx1_ASAP7_75t_R and the port driver is BUFx4_ASAP7_75t_R, so the
# RVT views are loaded beside LVT. Every RVT cell is dont-use (mk/flow.mk) until the finish
# step, whose hold swaps may slow any cell to RVT: run r9c's last hold miss (-0.02 ps at FF)
# ran through OAI22, OR3 and AO21 cells, whose RVT views were not loaded then.
RVT_SLOW_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
RVT_FAST_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz

export ADDITIONAL_LEFS = $(MACRO_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export ADDITIONAL_GDS  = $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_FAST_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The filler placer fills beside the RVT clock gates and port buffers only with RVT fillers
# (DPL-0050), so both flavours are given. Deferred: the platform defines FILL_CELLS_T later.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))

# ==============================================================================
# Synthesis
# ==============================================================================

# One path a line, relative to the project root. Blank lines and // comments are skipped.
FILELISTS ?= $(PROJECT_ROOT)/rtl/files_front.f $(PROJECT_ROOT)/rtl/files_pipe.f
export VERILOG_FILES = $(foreach path,$(shell sed -e 's|//.*||' $(FILELISTS)),$(if $(filter /%,$(path)),$(path),$(PROJECT_ROOT)/$(path)))

export SDC_FILE                = $(PROJECT_ROOT)/constraints/vsu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 952
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The SDC holds scan_en and scan_mode at 0 unless this is set. The flow leaves them free, so
# shift paths are timed and get hold repair.
export SCAN_PORTS_FREE = 1

# Adders are left to ABC. The platform's FAx1 and HAxp5 map is slow at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl

export CORE_UTILIZATION_TARGET = 0.50
export CORE_ASPECT_TARGET      = 1.6
export MACRO_HALO              = 2.0
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# Synthesis buffers are removed before the outline is sized, in place of the stock setup
# repair, which has no wires to work from at this stage.
export REMOVE_ABC_BUFFERS = 1

# ==============================================================================
# Placement
# ==============================================================================

export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/edge_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/edge_release.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

export EDGE_FLOP_DEPTH    = 10.0
export SETUP_SLACK_MARGIN = 0
export SCAN_CHAINS_CORE   = 15
export SCAN_CHAINS_CFG    = 1
export SCAN_ORDER_BIN     = 10

# ==============================================================================
# Clock tree
# ==============================================================================

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_SDC_FILE           = $(PROJECT_ROOT)/constraints/vsu_func.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# After the tree, a tree buffer that drives only registers over a box wider than
# LEAF_SPLIT_SPAN (um, half-perimeter) is split in two (leaf_splits.tcl). A leaf buffer further
# than LEAF_BUFFER_DISTANCE (um, along x and y) from the centre of its registers, and a tap
# further than TAP_BUFFER_DISTANCE from the centre of the leaf buffers it feeds, are moved
# there (tree_moves.tcl, runs r12, r16 and r18).
export LEAF_SPLIT_SPAN      = 60
export LEAF_BUFFER_DISTANCE = 40
export TAP_BUFFER_DISTANCE  = 40

# SRAM clock pins are fed this many ps ahead of the mean flop latency of their clock, so that
# the macros' 50 ps hold is met with little repair (run c2).
export SRAM_CLOCK_LEAD = 60

# Port registers are clocked within 5% of the period (47.6 ps) of the mean register latency at
# sign-off. After the tree, a leaf whose port registers lie further than this from the mean by
# placement estimates is fed from another net of its tree (cts_post.tcl). In run r4 the
# extracted offsets ran up to 10 ps above the estimates.
export PORT_CLOCK_TOLERANCE = 37

# Setup is repaired after the tree to this margin (ps). From the tree to the routed extraction
# the worst slack fell by 16 ps in runs c6 and r7, and in r6 sign-off read what the ECO stage read.
export CTS_SETUP_MARGIN = 25

# Hold is repaired to 8 ps, because a top's flat timing can read a block's hold 4 to 6 ps
# worse than the block alone.
export HOLD_SLACK_MARGIN = 8

# ==============================================================================
# Routing and finishing
# ==============================================================================

# Repair after global routing is skipped while clock skew sets the worst paths. In run c1 it
# sized and buffered for 15 minutes and left the worst slack at -102 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1

# Global routing derates each layer by these shares in place of the platform's 0.25 everywhere.
# Set only at global routing, so placement is unchanged. M2 and M3 keep the platform's share;
# M4 to M7, which the routes barely fill, get 0.10. With the earlier M2 0.45 and M3 0.35
# (chosen in run r3 to move routes up from M2), the mended netlist needed 15 rip-up iterations,
# 538 of the 1,515 nets whose pins span 60 um or more had guides over twice that span, and the
# tree net clknet_5_29, whose pins are 132 um apart, was guided 48 um down and back around the
# SRAMs, 105 ps of wire delay: setup on global-route parasitics was -110.6 ps (run r16). On r16's
# tree these shares needed 4 iterations for 742,202 um of wire against 789,676, and gave -22.1 ps
# (runs/g2_grt_detours.rst).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_timing.tcl

# ==============================================================================
# ECO
# ==============================================================================

# After routing, flow/scripts/eco.tcl extracts the routed wires and repairs setup and hold
# where they lie within these margins (ps), then routes the changed nets again. The setup
# margin allows for the gap between the flow's extraction and sign-off's; the hold margin is
# the tree's, for the reason given there.
export ECO_SLEW_MARGIN  = 10
export ECO_PORT_BUFFER  = BUFx4_ASAP7_75t_L
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# The ECO stage feeds a leaf buffer from another net of its tree where its port registers lie
# further than this from the mean latency on the routed extraction (port_leaves.tcl). Sign-off
# allows 47.6 ps, and the new wire's delay is an estimate.
export ECO_PORT_CLOCK_TOLERANCE = 35


# ==============================================================================
# Settling
# ==============================================================================

# Nets whose far pins the ECO stage's route leaves over the slew limit get an ECO_REPEATER
# halfway from the driver to those pins, and the design is routed again on the kept guides
# (flow/scripts/eco_settle.tcl). The round is run again while its own route leaves input pins
# over the limit, ECO_SETTLE_ROUNDS rounds at most, since each costs a full detailed route
# (about 50 minutes). One round: in run r18 it left one input pin 3.75 ps over the 320 ps
# limit, and the finish step's Vt swaps of slow drivers (vt_hold.tcl) serve such misses
# without another route.
export ECO_REPEATER      = BUFx4_ASAP7_75t_L
export ECO_SETTLE_ROUNDS = 1

# ==============================================================================
# Finishing
# ==============================================================================

# The finish step mends the last hold misses, slew misses and early port registers by Vt
# swaps alone (flow/scripts/vt_hold.tcl), since the ECO stage's routing moves clock wires. A
# cell is swapped slower only while its worst setup slack stays above VT_SETUP_KEEP (ps). Port
# registers more than VT_PORT_EARLY (ps) before the mean latency get a slower leaf buffer,
# 3.6 ps inside sign-off's 47.6 ps.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/vt_hold.tcl
export VT_HOLD_MARGIN       = 3
export VT_SETUP_KEEP        = 30
export VT_PORT_EARLY        = 44

# Setup misses left by the ECO stage's route go to SLVT first, on cells whose hold slack stays
# above VT_HOLD_KEEP (ps).
export VT_SETUP_MARGIN = 3
export VT_HOLD_KEEP    = 8

