# ==============================================================================
# handoff.mk: hand-off views of a routed revision
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
REV       ?= reva

# ---- revisions
HANDOFF_FLOW_reva = $(or $(FLOW_WORK),build/flow)
HANDOFF_NAME_reva = vsu
HANDOFF_FLOW_revb = $(or $(REVB_WORK),build/revb)
HANDOFF_NAME_revb = vsu

HANDOFF_FLOW       ?= $(HANDOFF_FLOW_$(REV))
HANDOFF_NAME       ?= $(HANDOFF_NAME_$(REV))
HANDOFF_RESULTS    ?= $(HANDOFF_FLOW)/results/asap7/$(HANDOFF_NAME)/base
HANDOFF_ODB        ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_OUT        ?= build/handoff/$(REV)
HANDOFF_VIEWS      ?= handoff/$(REV)
HANDOFF_RUN        ?=
HANDOFF_PARASITICS ?= extract
HANDOFF_THREADS    ?= 3

HANDOFF_TOP      := vsu
HANDOFF_STAMPS    = $(HANDOFF_OUT)/stamps
HANDOFF_LOGS      = $(HANDOFF_OUT)/logs
HANDOFF_OPENROAD  = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# The corner libraries are the flow's own lists, printed by ORFS
ORFS_PRINT = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HANDOFF_OUT))/orfs print-$(1) \
             | sed -n 's/^$(1): //p'
HANDOFF_LIBS_ss = $(call ORFS_PRINT,SLOW_LIB_FILES)
HANDOFF_LIBS_ff = $(call ORFS_PRINT,FAST_LIB_FILES)

# ==============================================================================
# Step runner
# ==============================================================================

# $(1) step, $(2) steps it reads, $(3) command that prints its inputs, $(4) command, $(5) file
# written. A step runs again when the hash of its inputs and of the stamps of the steps it reads
# differs from its own stamp, whatever the files' dates.
define handoff_step
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(HANDOFF_STAMPS) $(HANDOFF_LOGS)
	@digest=$$$$( { $(foreach step,$(2),cat $(HANDOFF_STAMPS)/$(step).sha256;) $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -s $(strip $(5)) ] && [ "$$$$digest" = "$$$$(cat $(HANDOFF_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($(strip $(5)))"; \
	else \
	  rm -f $(HANDOFF_STAMPS)/$(1).sha256 && \
	  { $(4); } > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "$(1): failed (log in $(HANDOFF_LOGS)/$(1).log)"; exit 1; }; \
	  test -s $(strip $(5)) || { echo "$(1): $(strip $(5)) not written"; exit 1; }; \
	  echo $$$$digest > $(HANDOFF_STAMPS)/$(1).sha256; \
	  echo "$(1): $(strip $(5))"; \
	fi
endef

# ==============================================================================
# Copies
# ==============================================================================

$(eval $(call handoff_step,handoff-odb,,test -f $(HANDOFF_ODB) && sha256sum < $(HANDOFF_ODB),\
  cp $(HANDOFF_ODB) $(HANDOFF_OUT)/vsu.odb,$(HANDOFF_OUT)/vsu.odb))
$(eval $(call handoff_step,handoff-gds,,test -f $(HANDOFF_GDS) && sha256sum < $(HANDOFF_GDS),\
  cp $(HANDOFF_GDS) $(HANDOFF_OUT)/vsu.gds,$(HANDOFF_OUT)/vsu.gds))
$(eval $(call handoff_step,handoff-sdc,,cat constraints/vsu_func.sdc constraints/vsu_shift.sdc,\
  cp constraints/vsu_func.sdc constraints/vsu_shift.sdc $(HANDOFF_OUT)/,$(HANDOFF_OUT)/vsu_shift.sdc))

# ==============================================================================
# Netlist, abstract and pins
# ==============================================================================

HANDOFF_DB_ENV = HANDOFF_DB=$(HANDOFF_OUT)/vsu.odb

$(eval $(call handoff_step,handoff-netlist,handoff-odb,cat flow/handoff/netlist.tcl,\
  $(HANDOFF_DB_ENV) HANDOFF_NETLIST=$(HANDOFF_OUT)/vsu.v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,\
  $(HANDOFF_OUT)/vsu.v))
$(eval $(call handoff_step,handoff-lef,handoff-odb,cat flow/handoff/abstract.tcl,\
  $(HANDOFF_DB_ENV) HANDOFF_LEF=$(HANDOFF_OUT)/vsu.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl,\
  $(HANDOFF_OUT)/vsu.lef))
$(eval $(call handoff_step,handoff-pins,handoff-odb,cat flow/handoff/pins.tcl,\
  $(HANDOFF_DB_ENV) HANDOFF_PINS=$(HANDOFF_OUT)/vsu_pins.csv $(HANDOFF_OPENROAD) flow/handoff/pins.tcl,\
  $(HANDOFF_OUT)/vsu_pins.csv))

# ==============================================================================
# Parasitics and timing models, one corner a session
# ==============================================================================

# With several corners loaded, a fast model took the slow clock-to-output, so every corner
# gets a session of its own.
define handoff_corner
$(eval $(call handoff_step,handoff-spef-$(1),handoff-odb,\
  cat flow/handoff/spef.tcl flow/scripts/wire_rc.tcl; $(HANDOFF_LIBS_$(1)); echo $(HANDOFF_PARASITICS),\
  $(HANDOFF_DB_ENV) HANDOFF_LIBS="$$$$($(HANDOFF_LIBS_$(1)))" HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
    HANDOFF_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_SPEF=$(HANDOFF_OUT)/vsu_$(1).spef \
    $(HANDOFF_OPENROAD) flow/handoff/spef.tcl,\
  $(HANDOFF_OUT)/vsu_$(1).spef))
$(eval $(call handoff_step,handoff-lib-$(1),handoff-odb handoff-spef-$(1),\
  cat flow/handoff/timing_model.tcl constraints/vsu_func.sdc /opt/signoff/sdc.tcl; $(HANDOFF_LIBS_$(1)),\
  $(HANDOFF_DB_ENV) HANDOFF_LIBS="$$$$($(HANDOFF_LIBS_$(1)))" HANDOFF_SPEF=$(HANDOFF_OUT)/vsu_$(1).spef \
    HANDOFF_SDC=constraints/vsu_func.sdc HANDOFF_VIEW_SDC=$(HANDOFF_OUT)/vsu_func_view_$(1).sdc \
    HANDOFF_LIBRARY=vsu_$(REV)_$(1) HANDOFF_TOP=$(HANDOFF_TOP) \
    HANDOFF_TIMING_MODEL=$(HANDOFF_OUT)/vsu_$(1).lib $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl,\
  $(HANDOFF_OUT)/vsu_$(1).lib))
endef

$(eval $(call handoff_corner,ss))
$(eval $(call handoff_corner,ff))

# ==============================================================================
# Views and manifest
# ==============================================================================

HANDOFF_STEPS := handoff-odb handoff-gds handoff-sdc handoff-netlist handoff-lef handoff-pins \
                 handoff-spef-ss handoff-spef-ff handoff-lib-ss handoff-lib-ff

$(eval $(call handoff_step,handoff-views,$(HANDOFF_STEPS),\
  cat flow/handoff/publish.sh; echo $(HANDOFF_VIEWS) $(HANDOFF_RUN) $(HANDOFF_PARASITICS),\
  flow/handoff/publish.sh $(HANDOFF_OUT) $(HANDOFF_VIEWS) $(REV) "$(HANDOFF_RUN)" $(HANDOFF_PARASITICS),\
  $(HANDOFF_VIEWS)/manifest.txt))

.PHONY: handoff
handoff: handoff-views

# ==============================================================================
# View check
# ==============================================================================

VIEW_CHECK = $(PYTHON) checks/view_check.py --top $(HANDOFF_TOP) --odb $(HANDOFF_OUT)/vsu.odb \
             --netlist $(HANDOFF_OUT)/vsu.v --liberty $(1)/vsu_ss.lib --liberty $(1)/vsu_ff.lib \
             --lef $(2) --pins $(1)/vsu_pins.csv
VIEWS_BAD  := $(HANDOFF_OUT)/views_bad

.PHONY: check-views check-views-bad

# Nothing is built from here, so a missing view fails the check
check-views:
	@mkdir -p $(HANDOFF_OUT)
	@$(call VIEW_CHECK,$(HANDOFF_VIEWS),$(HANDOFF_VIEWS)/vsu.lef) > $(HANDOFF_OUT)/check_views.log 2>&1; \
	status=$$?; \
	cat $(HANDOFF_OUT)/check_views.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(HANDOFF_OUT)/check_views.log | grep -q '^VIEWS PASS'; then exit 1; fi

# The published LEF loses port bl_last and takes revision B's height. The LEF's ports, pin
# shapes and size must fail, and every other item still pass.
check-views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(PYTHON) tests/cases/views_bad/edit_lef.py $(HANDOFF_VIEWS)/vsu.lef $(VIEWS_BAD)/vsu.lef
	@$(call VIEW_CHECK,$(HANDOFF_VIEWS),$(VIEWS_BAD)/vsu.lef) > $(VIEWS_BAD)/check_views.log 2>&1; \
	status=$$?; \
	cat $(VIEWS_BAD)/check_views.log; \
	if [ $$status -ne 0 ] \
	   && grep -q '^FAIL lef-ports .*missing 1: bl_last$$' $(VIEWS_BAD)/check_views.log \
	   && grep -q '^FAIL lef-size .* against the die' $(VIEWS_BAD)/check_views.log \
	   && grep -q '^FAIL lef-pins .*not in the LEF: bl_last$$' $(VIEWS_BAD)/check_views.log \
	   && [ "$$(grep -c '^FAIL' $(VIEWS_BAD)/check_views.log)" -eq 3 ] \
	   && [ "$$(grep -c '^PASS' $(VIEWS_BAD)/check_views.log)" -eq 6 ] \
	   && tail -n 1 $(VIEWS_BAD)/check_views.log | grep -q '^VIEWS FAIL'; then \
	  echo "check-views-bad: the lost port and the wrong size fail as they must"; \
	else \
	  echo "check-views-bad: the check did not fail on exactly the LEF's lost port and size"; \
	  exit 1; \
	fi
