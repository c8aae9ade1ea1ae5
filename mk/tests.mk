# ----------------------------------------------------------------------------
# mk/tests.mk : model tests, bench and sign-off targets
# ----------------------------------------------------------------------------

PYTHON      ?= python3
SIGNOFF_CFG := signoff/vsu.toml

.PHONY: ci model-test bench function

# Everything that CI runs
ci: model-test function ci-flow

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out build/signoff/function
