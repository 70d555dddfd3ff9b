# ============================================================================
# verify.mk  -  verification and integration targets
# ============================================================================

SIGNOFF_CONFIG := signoff/ssb_search.toml

.PHONY: ci function model-test lags5

# Bench, coverage and mutants on the RTL, as sign-off judges them
function: $(ADDITIONAL_LEFS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The lags5 case on an RTL copy at LAGS 5, where lags above 15 are dropped
lags5:
	scripts/sim_lags.sh 5 lags5

# Everything that a landing must pass
ci: model-test function lags5 ci-flow early check-floorplan
