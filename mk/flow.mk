# ==============================================================================
# flow.mk: physical design stages through ORFS
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= build/flow
FILELISTS  ?= rtl/files_front.f rtl/files_pipe.f
NUM_CORES   ?= 8
# The detailed router runs at a count of its own: its passes are the longest steps of the flow.
ROUTE_CORES ?= 12

PROJECT_ROOT := $(abspath .)
WORK_DIR     := $(abspath $(FLOW_WORK))
RESULTS      := $(WORK_DIR)/results/asap7/vsu/base
STAMPS       := $(WORK_DIR)/stamps

# The platform sets its own dont-use list, so the full list goes on the command line. DFFHQx4
# has no scan twin, and RVT cells are loaded only for the RTL's clock gate and the port driver.
# SLVT cells are freed only for setup repair after the tree and in the ECO stage (vt_plan.tcl).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL

# ORFS's do- targets are steps in order, so they run one at a time even under make -j.
# $(1) is the thread count.
ORFS_WITH = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
          DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
          WORK_HOME=$(WORK_DIR) \
          FILELISTS="$(abspath $(FILELISTS))" \
          NUM_CORES=$(1) \
          DONT_USE_CELLS="$(DONT_USE)"

# Detailed routing peaks at about 30 GB and a whole sign-off run at about 34 GB, so the
# detailed route and ECO stages and the sign-off runs of both revisions take turns on one lock.
HEAVY_LOCK ?= build/heavy.lock
HEAVY       = flock --verbose $(HEAVY_LOCK)

# ==============================================================================
# Stage inputs
# ==============================================================================

# Each stage reads the settings of flow/config.mk up to the end of its own section, without
# comments and spacing, so a later section or a comment does not rerun an earlier stage.
RTL_FILES      = $(FILELISTS) $(shell sed -e 's|//.*||' $(FILELISTS) 2>/dev/null)
SETTINGS_UNTIL = sed -e '/^\# $(1)$$$$/,$$$$d' -e '/^ *\#/d' -e '/^ *$$$$/d' -e 's/  */ /g' flow/config.mk

SYNTH_INPUTS     = $(call SETTINGS_UNTIL,Floorplan); cat constraints/vsu_func.sdc $(RTL_FILES)
FLOORPLAN_INPUTS = $(call SETTINGS_UNTIL,Placement); cat $(addprefix flow/scripts/,wire_rc.tcl \
                     outline.tcl scan_replace.tcl macro_place.tcl pdn.tcl)
GPLACE_INPUTS    = $(call SETTINGS_UNTIL,Clock tree); cat $(addprefix flow/scripts/,pins.tcl \
                     edge_registers.tcl edge_flops.tcl scan_trace.tcl scan_stitch.tcl global_place_post.tcl \
                     supply_connect.tcl)
PLACE_INPUTS     = $(call SETTINGS_UNTIL,Clock tree); cat flow/scripts/edge_release.tcl \
                     flow/scripts/scan_enable.tcl flow/scripts/place_repair.tcl \
                     flow/scripts/supply_connect.tcl
CTS_INPUTS       = $(call SETTINGS_UNTIL,Routing and finishing); cat constraints/vsu_func.sdc \
                     flow/scripts/cts_pre.tcl flow/scripts/tree_moves.tcl flow/scripts/leaf_splits.tcl flow/scripts/cts_post.tcl flow/scripts/port_registers.tcl flow/scripts/port_leaves.tcl \
                     flow/scripts/scan_enable.tcl flow/scripts/vt_plan.tcl flow/scripts/hold_causes.tcl
ROUTE_INPUTS     = $(call SETTINGS_UNTIL,ECO); cat flow/scripts/grt_layers.tcl flow/scripts/grt_timing.tcl
ECO_FILES        = constraints/vsu_func.sdc flow/scripts/eco.tcl flow/scripts/eco_procs.tcl \
                     flow/scripts/eco_extract.tcl flow/scripts/spef_corners.tcl \
                     flow/scripts/scan_enable.tcl flow/scripts/vt_plan.tcl flow/scripts/hold_causes.tcl \
                     flow/scripts/port_registers.tcl flow/scripts/port_leaves.tcl
ECO_INPUTS       = $(call SETTINGS_UNTIL,Settling); cat $(ECO_FILES)
# The settling round's own files and settings rerun it alone, never the ECO stage before it.
SETTLE_INPUTS    = $(call SETTINGS_UNTIL,Finishing); cat $(ECO_FILES) flow/scripts/eco_settle.tcl
FINAL_INPUTS     = $(call SETTINGS_UNTIL,end of settings); cat flow/scripts/vt_hold.tcl flow/scripts/eco_extract.tcl \
                     flow/scripts/spef_corners.tcl flow/scripts/port_registers.tcl

# ==============================================================================
# Stage runner
# ==============================================================================

# $(1) stage, $(2) previous stage, $(3) command that prints the inputs, $(4) ORFS targets,
# $(5) database written, $(6) thread count (NUM_CORES if empty), $(7) prefix of the ORFS call
# (HEAVY for the stages that take the lock). A stage runs again when the hash of its inputs,
# the previous stage's stamp and its ORFS command differs from its own stamp, whatever the
# files' dates. The prefix is left out of the hash, so taking the lock reruns no stage.
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS) $(dir $(HEAVY_LOCK))
	@digest=$$$$( { $(if $(2),cat $(STAMPS)/$(2).sha256;) $(3); echo '$(call ORFS_WITH,$(or $(6),$(NUM_CORES))) $(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RESULTS)/$(5) ] && [ "$$$$digest" = "$$$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($(RESULTS)/$(5))"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 && \
	  $(7) $(call ORFS_WITH,$(or $(6),$(NUM_CORES))) $(4) && \
	  test -f $(RESULTS)/$(5) && \
	  echo $$$$digest > $(STAMPS)/$(1).sha256; \
	fi
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb))
$(eval $(call stage,gplace,floorplan,$(GPLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))
$(eval $(call stage,place,gplace,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb))
$(eval $(call stage,cts,place,$(CTS_INPUTS),do-cts,4_cts.odb))
# Global routing needs a few GB and takes no lock, so one revision routes globally while the
# other holds the lock for detailed routing.
$(eval $(call stage,grt,cts,$(ROUTE_INPUTS),do-5_1_grt,5_1_grt.odb,$(ROUTE_CORES)))
$(eval $(call stage,route,grt,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell,5_3_fillcell.odb,$(ROUTE_CORES),$(HEAVY)))
$(eval $(call stage,eco,route,$(ECO_INPUTS),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco do-5_route.sdc,5_route.odb,$(ROUTE_CORES),$(HEAVY)))
# The settling round reads and rewrites 5_route.odb in a session of its own, so the ECO
# session's router memory is gone before its own route starts.
$(eval $(call stage,settle,eco,$(SETTLE_INPUTS),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_settle.tcl RUN_LOG_NAME_STEM=5_4_eco_settle,5_route.odb,$(ROUTE_CORES),$(HEAVY)))
$(eval $(call stage,final,settle,$(FINAL_INPUTS),do-finish do-gds,6_final.gds))

# ==============================================================================
# Checks
# ==============================================================================

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad ci-flow

check-floorplan: gplace
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_START_ODB=$(RESULTS)/2_floorplan.odb $(CHECK_FLOORPLAN)

# The bad case breaks every target, so the check must run to its summary and fail each item.
BAD_CASE  := tests/cases/floorplan_bad
BAD_ITEMS := outline rows utilization slvt macro_count macro_orient macro_place macro_spacing \
             keepouts pin_sides sp_registers bl_registers output_queue scan_chains routing_layers \
             supplies

check-floorplan-bad:
	@mkdir -p $(WORK_DIR)
	@CHECK_ODB=$(BAD_CASE)/placed.def CHECK_SETTINGS=$(BAD_CASE)/settings.mk \
	  $(CHECK_FLOORPLAN) > $(WORK_DIR)/check_floorplan_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(WORK_DIR)/check_floorplan_bad.log; \
	missing=""; \
	for item in $(BAD_ITEMS); do \
	  grep -q "^FAIL $$item " $(WORK_DIR)/check_floorplan_bad.log || missing="$$missing $$item"; \
	done; \
	if [ $$status -eq 1 ] && grep -q '^check_floorplan: [0-9]* failed' $(WORK_DIR)/check_floorplan_bad.log \
	   && [ -z "$$missing" ]; then \
	  echo "check_floorplan rejected the bad floorplan on every item, as expected"; \
	else \
	  echo "check_floorplan did not reject the bad floorplan as expected (status $$status, not failed:$$missing)"; \
	  exit 1; \
	fi

ci-flow: gplace
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_START_ODB=$(RESULTS)/2_floorplan.odb $(CHECK_FLOORPLAN)
	signoff run signoff/vsu.toml --early $(RESULTS)/3_3_place_gp.odb

# ==============================================================================
# Cells by unit
# ==============================================================================

.PHONY: unit-cells
unit-cells: synth
	python3 flow/scripts/unit_cells.py $(WORK_DIR)/reports/asap7/vsu/base/synth_stat.txt

# ==============================================================================
# Pictures
# ==============================================================================

IMAGE_STAGE ?= 3_place

.PHONY: layout-image
layout-image: place
	mkdir -p runs/img
	IMAGE_ODB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_SHAPES=$(WORK_DIR)/$(IMAGE_STAGE)_shapes.txt \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl
	klayout -zz -rd shapes=$(WORK_DIR)/$(IMAGE_STAGE)_shapes.txt -rd png=runs/img/vsu_$(IMAGE_STAGE).png \
	  -r flow/scripts/layout_image.py

# ==============================================================================
# Clock tree picture
# ==============================================================================

# Reads a saved stage and never builds one, so the database must already exist. The shapes
# go to a temporary file to leave the work folder untouched.
CLOCK_IMAGE_STAGE ?= 6_final
CLOCK_IMAGE_ODB    = $(RESULTS)/$(CLOCK_IMAGE_STAGE).odb

.PHONY: clock-image
clock-image:
	@test -f $(CLOCK_IMAGE_ODB) || { echo "clock-image: no database $(CLOCK_IMAGE_ODB)"; exit 1; }
	@mkdir -p runs/img
	@shapes=$$(mktemp); \
	CLOCK_IMAGE_ODB=$(CLOCK_IMAGE_ODB) CLOCK_IMAGE_SHAPES=$$shapes \
	  openroad -no_init -no_splash -threads 2 -exit flow/scripts/clock_image.tcl && \
	klayout -zz -rd shapes=$$shapes -rd png=runs/img/vsu_$(CLOCK_IMAGE_STAGE)_clock.png \
	  -r flow/scripts/clock_image.py; \
	status=$$?; rm -f $$shapes; exit $$status

# ==============================================================================
# Power grid probe
# ==============================================================================

# Static drop of the placed design with vectorless activity, to find where the drop lies
# before routing. The sign-off run gives the figures. The probe takes PROBE_CORES, since a
# NUM_CORES of its own would change every stage's digest and rebuild the placement.
PROBE_CORES ?= 2

.PHONY: ir-probe
ir-probe: place
	$(call ORFS_WITH,$(PROBE_CORES)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/ir_probe.tcl \
	  RUN_LOG_NAME_STEM=ir_probe

# ==============================================================================
# Port register latency
# ==============================================================================

# The port registers that lie off the mean clock latency (5% of the period, 47.6 ps), by leaf
# buffer, and the tree above the latest and the earliest. Sign-off's clocks check gives the
# figures; this shows where to act. Reads the stage's SPEF where the flow wrote one.
PORT_LATENCY_DB ?= 6_final.odb

.PHONY: port-latency
port-latency:
	$(call ORFS_WITH,$(PROBE_CORES)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/port_latency.tcl \
	  RUN_LOG_NAME_STEM=port_latency PORT_LATENCY_DB=$(PORT_LATENCY_DB) PORT_LATENCY_LIMIT=47.6 \
	  $(if $(wildcard $(RESULTS)/$(basename $(PORT_LATENCY_DB)).spef),PORT_LATENCY_SPEF=$(RESULTS)/$(basename $(PORT_LATENCY_DB)).spef)

# ==============================================================================
# Clock latency by gate
# ==============================================================================

# Flops by the clock gate above them, with the gate's own arrivals and the spread below it, and
# the three worst setup and hold paths with their clock paths. GATE_LATENCY_DB picks the stage.
GATE_LATENCY_DB ?= 6_final.odb

.PHONY: gate-latency
gate-latency:
	$(call ORFS_WITH,$(PROBE_CORES)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/gate_latency.tcl \
	  RUN_LOG_NAME_STEM=gate_latency GATE_LATENCY_DB=$(GATE_LATENCY_DB) \
	  $(if $(wildcard $(RESULTS)/$(basename $(GATE_LATENCY_DB)).spef),GATE_LATENCY_SPEF=$(RESULTS)/$(basename $(GATE_LATENCY_DB)).spef)
