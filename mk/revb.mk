# ==============================================================================
# revb.mk: revision B from revision A's frozen netlist
# ==============================================================================

REVB_WORK    ?= build/revb
REVB_NETLIST ?= netlist/vsu_reva.v.gz
# Revision A's database for the pin check and the frozen netlist, and the stage that writes it
REVA_DB      ?= $(RESULTS)/6_final.odb
REVA_STAGE   ?= final
# Revision A's pins are placed in its stage gplace and never move after it, so the pin table
# and the outline are read there, and revision B's floorplan can start while A is routed.
REVA_PIN_DB  := $(RESULTS)/3_3_place_gp.odb

REVB_DIR       := $(abspath $(REVB_WORK))
REVB_RESULTS   := $(REVB_DIR)/results/asap7/vsu/base
REVB_STAMPS    := $(REVB_DIR)/stamps
REVB_NETLIST_V := $(REVB_DIR)/netlist/vsu_reva.v
REVB_PIN_TABLE := $(REVB_DIR)/reva_pins.csv
REVB_OPENROAD  := openroad -exit -no_init -no_splash

# $(1) is the thread count.
REVB_ORFS_WITH = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/revb/config.mk \
               WORK_HOME=$(REVB_DIR) \
               REVB_NETLIST_FILE=$(REVB_NETLIST_V) \
               REVB_PIN_TABLE=$(REVB_PIN_TABLE) \
               NUM_CORES=$(1) \
               DONT_USE_CELLS="$(DONT_USE)"

# ==============================================================================
# Netlist and pin table
# ==============================================================================

# Both are rewritten only when their content changes, since the stages below hash them.
.PHONY: revb-netlist revb-pin-table

revb-netlist:
	@test -f $(REVB_NETLIST) || { echo "revb-netlist: $(REVB_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(dir $(REVB_NETLIST_V))
	@gzip -dc $(REVB_NETLIST) > $(REVB_NETLIST_V).new
	@if cmp -s $(REVB_NETLIST_V).new $(REVB_NETLIST_V); then rm $(REVB_NETLIST_V).new; \
	 else mv $(REVB_NETLIST_V).new $(REVB_NETLIST_V); echo "revb-netlist: $(REVB_NETLIST) unpacked"; fi

revb-pin-table: gplace
	@test -f $(REVA_PIN_DB) || { echo "revb-pin-table: $(REVA_PIN_DB) does not exist"; exit 1; }
	@mkdir -p $(REVB_DIR)
	@PIN_TABLE_DB=$(REVA_PIN_DB) PIN_TABLE_FILE=$(REVB_PIN_TABLE).new \
	  $(REVB_OPENROAD) flow/revb/pin_table.tcl > $(REVB_DIR)/pin_table.log 2>&1 \
	  || { cat $(REVB_DIR)/pin_table.log; exit 1; }
	@tail -1 $(REVB_DIR)/pin_table.log | sed "s/\.new$$//"
	@if cmp -s $(REVB_PIN_TABLE).new $(REVB_PIN_TABLE); then rm $(REVB_PIN_TABLE).new; \
	 else mv $(REVB_PIN_TABLE).new $(REVB_PIN_TABLE); fi

# ==============================================================================
# Stage inputs
# ==============================================================================

# Revision B's file reads revision A's, so a stage reads the settings of both files up to the
# end of its own section (SETTINGS_UNTIL, mk/flow.mk). A title missing from revision B's file
# cuts nothing there, so the stage then reads more settings than it needs, never fewer.
REVB_SETTINGS_UNTIL = $(call SETTINGS_UNTIL,$(1)); \
                      sed -e '/^\# $(1)$$$$/,$$$$d' -e '/^ *\#/d' -e '/^ *$$$$/d' -e 's/  */ /g' flow/revb/config.mk

REVB_SYNTH_INPUTS     = $(call REVB_SETTINGS_UNTIL,Floorplan); cat constraints/vsu_func.sdc $(REVB_NETLIST_V)
REVB_FLOORPLAN_INPUTS = $(call REVB_SETTINGS_UNTIL,Placement); sed 1d $(REVB_PIN_TABLE); cat \
                          flow/scripts/wire_rc.tcl flow/scripts/macro_place.tcl flow/scripts/pdn.tcl \
                          flow/revb/pin_file.tcl flow/revb/outline.tcl flow/revb/pins.tcl
REVB_GPLACE_INPUTS    = $(call REVB_SETTINGS_UNTIL,Clock tree); cat flow/scripts/edge_flops.tcl \
                          flow/scripts/edge_registers.tcl flow/scripts/supply_connect.tcl
REVB_PLACE_INPUTS     = $(call REVB_SETTINGS_UNTIL,Clock tree); cat flow/scripts/edge_release.tcl \
                          flow/scripts/scan_enable.tcl flow/scripts/place_repair.tcl \
                          flow/scripts/supply_connect.tcl flow/revb/repair_moves.tcl flow/revb/place_repair.tcl
REVB_CTS_INPUTS       = $(call REVB_SETTINGS_UNTIL,Routing and finishing); cat constraints/vsu_func.sdc \
                          flow/scripts/cts_pre.tcl flow/scripts/tree_moves.tcl flow/scripts/leaf_splits.tcl flow/scripts/cts_post.tcl flow/scripts/port_registers.tcl flow/scripts/port_leaves.tcl \
                          flow/scripts/scan_enable.tcl \
                          flow/scripts/vt_plan.tcl flow/scripts/hold_causes.tcl \
                          flow/revb/repair_moves.tcl flow/revb/cts_post.tcl
REVB_ROUTE_INPUTS     = $(call REVB_SETTINGS_UNTIL,ECO); cat flow/scripts/grt_layers.tcl flow/scripts/grt_timing.tcl
REVB_ECO_FILES        = $(ECO_FILES) flow/revb/repair_moves.tcl flow/revb/eco.tcl
REVB_ECO_INPUTS       = $(call REVB_SETTINGS_UNTIL,Settling); cat $(REVB_ECO_FILES)
REVB_SETTLE_INPUTS    = $(call REVB_SETTINGS_UNTIL,Finishing); cat $(REVB_ECO_FILES) flow/scripts/eco_settle.tcl
REVB_FINAL_INPUTS     = $(call REVB_SETTINGS_UNTIL,end of settings); cat flow/scripts/vt_hold.tcl \
                          flow/scripts/eco_extract.tcl flow/scripts/spef_corners.tcl flow/scripts/port_registers.tcl

# ==============================================================================
# Stage runner
# ==============================================================================

# As the stage macro of mk/flow.mk, in revision B's work folder: $(1) stage, $(2) previous
# stage, $(3) command that prints the inputs, $(4) ORFS targets, $(5) database written,
# $(6) thread count (NUM_CORES if empty), $(7) other prerequisites, $(8) prefix of the ORFS
# call, left out of the digest. The digest covers the inputs' content and the previous
# stage's stamp, never the files' dates.
define revb_stage
.PHONY: $(1)
$(1): $(2) $(7)
	@mkdir -p $(REVB_STAMPS) $(dir $(HEAVY_LOCK))
	@digest=$$$$( { $(if $(2),cat $(REVB_STAMPS)/$(2).sha256;) $(3); echo '$(call REVB_ORFS_WITH,$(or $(6),$(NUM_CORES))) $(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(REVB_RESULTS)/$(5) ] && [ "$$$$digest" = "$$$$(cat $(REVB_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($(REVB_RESULTS)/$(5))"; \
	else \
	  rm -f $(REVB_STAMPS)/$(1).sha256 && \
	  $(8) $(call REVB_ORFS_WITH,$(or $(6),$(NUM_CORES))) $(4) && \
	  test -f $(REVB_RESULTS)/$(5) && \
	  echo $$$$digest > $(REVB_STAMPS)/$(1).sha256; \
	fi
endef

$(eval $(call revb_stage,revb-synth,,$(REVB_SYNTH_INPUTS),do-yosys do-1_synth,1_synth.odb,,revb-netlist))
$(eval $(call revb_stage,revb-floorplan,revb-synth,$(REVB_FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb,,revb-pin-table))
$(eval $(call revb_stage,revb-gplace,revb-floorplan,$(REVB_GPLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))
$(eval $(call revb_stage,revb-place,revb-gplace,$(REVB_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb))
$(eval $(call revb_stage,revb-cts,revb-place,$(REVB_CTS_INPUTS),do-cts,4_cts.odb))
$(eval $(call revb_stage,revb-grt,revb-cts,$(REVB_ROUTE_INPUTS),do-5_1_grt,5_1_grt.odb,$(ROUTE_CORES)))
$(eval $(call revb_stage,revb-route,revb-grt,$(REVB_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell,5_3_fillcell.odb,$(ROUTE_CORES),,$(HEAVY)))
$(eval $(call revb_stage,revb-eco,revb-route,$(REVB_ECO_INPUTS),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/revb/eco.tcl RUN_LOG_NAME_STEM=5_4_eco do-5_route.sdc,5_route.odb,$(ROUTE_CORES),,$(HEAVY)))
$(eval $(call revb_stage,revb-settle,revb-eco,$(REVB_SETTLE_INPUTS),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_settle.tcl RUN_LOG_NAME_STEM=5_4_eco_settle,5_route.odb,$(ROUTE_CORES),,$(HEAVY)))
$(eval $(call revb_stage,revb-final,revb-settle,$(REVB_FINAL_INPUTS),do-finish do-gds,6_final.gds))

# ==============================================================================
# Pin check
# ==============================================================================

# Revision B's pins are held to revision A's database, never to the table that placed them.
# PIN_CHECK_STAGE is revision B's stage that writes PIN_CHECK_DB.
PIN_CHECK        = $(REVB_OPENROAD) checks/pin_check.tcl
PIN_CHECK_DB    ?= $(REVB_RESULTS)/2_floorplan.odb
PIN_CHECK_STAGE ?= revb-floorplan
PIN_BAD_DIR     := $(REVB_DIR)/pins_bad

.PHONY: check-pins check-pins-bad revb-ci

check-pins: $(PIN_CHECK_STAGE) $(REVA_STAGE)
	@PIN_REVA=$(abspath $(REVA_DB)) PIN_REVB=$(PIN_CHECK_DB) $(PIN_CHECK) > $(REVB_DIR)/pin_check.log 2>&1; \
	status=$$?; cat $(REVB_DIR)/pin_check.log; exit $$status

# $(1) case in tests/cases, $(2) the items that must fail, $(3) the revision whose database the
# case edits a copy of (reva or revb). The check must fail on exactly those items and pass
# every other.
define pins_bad_case
.PHONY: check-$(1)
check-$(1): $(PIN_CHECK_STAGE) $(REVA_STAGE)
	@mkdir -p $(PIN_BAD_DIR)
	@SOURCE_DB=$(if $(filter reva,$(3)),$(abspath $(REVA_DB)),$(PIN_CHECK_DB)) BAD_DB=$(PIN_BAD_DIR)/$(1).odb \
	  $(REVB_OPENROAD) tests/cases/$(1)/edit.tcl > $(PIN_BAD_DIR)/$(1).edit.log 2>&1 \
	  || { cat $(PIN_BAD_DIR)/$(1).edit.log; exit 1; }
	@tail -1 $(PIN_BAD_DIR)/$(1).edit.log
	@PIN_REVA=$(if $(filter reva,$(3)),$(PIN_BAD_DIR)/$(1).odb,$(abspath $(REVA_DB))) \
	  PIN_REVB=$(if $(filter reva,$(3)),$(PIN_CHECK_DB),$(PIN_BAD_DIR)/$(1).odb) \
	  $(PIN_CHECK) > $(PIN_BAD_DIR)/$(1).log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(PIN_BAD_DIR)/$(1).log; \
	failed=$$$$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $(PIN_BAD_DIR)/$(1).log | sort | tr '\n' ' '); \
	if [ $$$$status -eq 1 ] && [ "$$$$failed" = "$(2) " ] && grep -q '^pin_check: [0-9]* failed' $(PIN_BAD_DIR)/$(1).log; then \
	  echo "check-$(1): the pin check fails on $(2) alone, as it must"; \
	else \
	  echo "check-$(1): the pin check did not fail as it must (status $$$$status, failed: $$$$failed, expected: $(2))"; \
	  exit 1; \
	fi
endef

$(eval $(call pins_bad_case,pins_west_moved,west,revb))
$(eval $(call pins_bad_case,pins_south_swapped,south south_order,revb))
$(eval $(call pins_bad_case,pins_west_low,strip west,reva))

check-pins-bad: check-pins_west_moved check-pins_south_swapped check-pins_west_low

# Floorplan and pins from the frozen netlist, the pin check with its bad cases against
# revision A's placed database (REVA_PIN_DB), and the early sign-off run on the floorplan.
revb-ci: gplace
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) REVA_DB=$(REVA_PIN_DB) REVA_STAGE=gplace \
	  check-pins check-pins-bad
	signoff run signoff/vsu_revb.toml -D revb=$(REVB_WORK) --early $(REVB_RESULTS)/2_floorplan.odb

# ==============================================================================
# Frozen netlist
# ==============================================================================

# Revision A's final netlist, fill and taps left out, written once revision A is routed and
# repaired. The committed file names the run and the commit that made it.
FROZEN_RUN ?=

.PHONY: frozen-netlist
frozen-netlist:
	@test -n "$(FROZEN_RUN)" || { echo "frozen-netlist: name the run that made the database (FROZEN_RUN)"; exit 1; }
	@test -f $(REVA_DB) || { echo "frozen-netlist: $(REVA_DB) does not exist"; exit 1; }
	@mkdir -p $(REVB_DIR) $(dir $(REVB_NETLIST))
	HANDOFF_DB=$(abspath $(REVA_DB)) HANDOFF_NETLIST=$(REVB_DIR)/frozen.v \
	  $(REVB_OPENROAD) flow/handoff/netlist.tcl > $(REVB_DIR)/frozen_netlist.log 2>&1 \
	  || { cat $(REVB_DIR)/frozen_netlist.log; exit 1; }
	{ echo "// vsu_reva.v: revision A's final netlist, written by make frozen-netlist from run $(FROZEN_RUN) at commit $$(git rev-parse --short HEAD)"; \
	  cat $(REVB_DIR)/frozen.v; } | gzip -n -9 > $(REVB_NETLIST)
	sha256sum $(REVB_NETLIST)
