# ==============================================================================
# signoff.mk: the whole sign-off run and the own scripts
# ==============================================================================

SIGNOFF_OUT    ?= build/signoff/vsu
SIGNOFF_RECORD ?= --record
# A routing check's tile holds about 8.4 GB, so the run takes fewer jobs than the flow.
SIGNOFF_JOBS   ?= 4

OWN_SIGNOFF_CHECKS := check-scan check-scan-bad check-fourstate check-fourstate-bad \
                      check-vt check-vt-bad check-util check-util-bad \
                      check-floorplan check-floorplan-bad check-reset check-reset-bad

.PHONY: signoff signoff-run own-signoff-checks

# Every stage to GDS, then the command and the own scripts. Both halves always run, and the
# target fails if either does.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed (see above)"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CFG) -D flow=$(FLOW_WORK) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

own-signoff-checks: $(OWN_SIGNOFF_CHECKS)
