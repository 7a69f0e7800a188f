# fbrx: RTL, model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/fbrx.toml
SIGNOFF_JOBS ?= 8

include model/model.mk
include flow/flow.mk
include flow/views.mk
include flow/eco.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: ci bench function early signoff picture

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS)

# what CI runs on every landing
ci: model-check function eco-bench ci-flow early check-utilization check-scan

# the one level from a clean checkout to GDS, the scripted ECO, the whole sign-off of its result, the project's own
# checks, the clock report and the hand-off views with their comparison against flat timing
# SIGNOFF_RECORD=--record renews runs/signoff.csv, which must then be committed. SIGNOFF_RELEASE=--release holds the
# run to the release bars as well, with the record check comparing against runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
signoff: eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_ECO_REQUIRED=1 || status=1; \
	$(MAKE) --no-print-directory clock-report CHECKS_ECO_REQUIRED=1 || status=1; \
	$(MAKE) --no-print-directory views views-compare VIEWS_VARIANT=eco || status=1; \
	exit $$status

# the README's picture, reduced from the one of release 1.2's database with the patch ringed
picture: flag-eco
	convert $(FLOW_WORK)/pictures/fbrx_flag.png -resize 960x -colors 64 -strip doc/layout.png
