# ==============================================================================
# Makefile: vsu block
# ==============================================================================

include mk/flow.mk
include mk/tests.mk
include mk/checks.mk
include mk/scan.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/revb.mk
