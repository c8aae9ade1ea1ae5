# ----------------------------------------------------------------------------
# mk/tests.mk : model tests, bench and sign-off targets
# ----------------------------------------------------------------------------

PYTHON      ?= python3
SIGNOFF_CFG := signoff/vsu.toml

.PHONY: ci model-test bench function

# Everything that CI runs. .ci/run runs these side by side (make -j), so the bench and mutants
# take FUNCTION_JOBS=6 threads next to the flow's NUM_CORES.
ci: model-test function own-checks check-floorplan-bad ci-flow revb-ci

FUNCTION_JOBS ?= 12

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
NLDM       := $(ASAP7_DIR)/lib/NLDM
CHECK_LIBS := $(filter-out %FAKE.lib,$(wildcard $(NLDM)/asap7sc7p5t_*_LVT_SS_nldm*.lib*)) \
              $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
              $(foreach m,fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_32x46,$(NLDM)/$(m).lib)
CHECK_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
OPENROAD   := openroad -exit -no_init -no_splash
RTL_LIST   := $(shell cat rtl/files_front.f rtl/files_pipe.f)
SYNTH_DB   := $(RESULTS)/1_synth.odb

.PHONY: check-fourstate check-fourstate-bad check-reset check-reset-bad own-checks

# No control output unknown after reset, in Icarus
check-fourstate:
	mkdir -p build/fourstate
	iverilog -g2012 -o build/fourstate/good.vvp -s vsu_fourstate_tb $(RTL_LIST) tests/fourstate/vsu_fourstate_tb.sv
	vvp -n build/fourstate/good.vvp | tee build/fourstate/good.log
	grep -q '^FOURSTATE PASS' build/fourstate/good.log

# The same run on RTL that lost a reset must fail
check-fourstate-bad:
	rm -rf build/fourstate/bad && mkdir -p build/fourstate/bad
	cp -r rtl build/fourstate/bad/
	cd build/fourstate/bad && patch -s -p1 < $(CURDIR)/tests/cases/fourstate_bad/lost_reset.patch
	cd build/fourstate/bad && iverilog -g2012 -o bad.vvp -s vsu_fourstate_tb $(RTL_LIST) $(CURDIR)/tests/fourstate/vsu_fourstate_tb.sv
	! vvp -n build/fourstate/bad/bad.vvp > build/fourstate/bad/bad.log 2>&1
	grep -q '^FOURSTATE FAIL' build/fourstate/bad/bad.log
	@echo "check-fourstate-bad: the bad input fails as it must"

# Reset synchronizer outputs reach only the delay flops and the port gates
check-reset: synth
	DB=$(SYNTH_DB) LIBS="$(CHECK_LIBS)" $(OPENROAD) checks/reset_fanout.tcl | tee build/reset_fanout.log
	grep -q '^RESET PASS' build/reset_fanout.log

check-reset-bad:
	! NETLIST=tests/cases/reset_fanout_bad/vsu.v LEFS="$(CHECK_LEFS)" LIBS="$(CHECK_LIBS)" \
	  $(OPENROAD) checks/reset_fanout.tcl > build/reset_fanout_bad.log 2>&1
	grep -q '^RESET FAIL cfg_reset_sync output reaches regs/threshold_q' build/reset_fanout_bad.log
	@echo "check-reset-bad: the bad input fails as it must"

own-checks: check-fourstate check-fourstate-bad check-reset check-reset-bad
