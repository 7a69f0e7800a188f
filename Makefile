# fbrx: RTL, model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/fbrx.toml
SIGNOFF_JOBS ?= 8

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: ci bench function early signoff

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS)

# what CI runs on every landing
ci: model-check function ci-flow early check-utilization check-scan

# every level from a clean checkout to GDS, then the whole sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
