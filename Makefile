# fbrx: RTL, model, bench, flow and sign-off

# the level that make builds: fbrx (releases 1.0 to 1.2), fbrx13 (release 1.3) or fbrx4 (release 2.0)
LEVEL ?= fbrx
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8

include fbrx13/fbrx13.mk
include fbrx4/fbrx4.mk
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

# what CI runs on every landing: the function checks of the two current levels and their flows through placement with
# the early sign-off run, side by side, each with its log in build/ci. Releases 1.1 and 1.2 stay buildable by make
# signoff and make eco-signoff, outside CI.
CI_LOGS = build/ci
CI_LEVELS = fbrx13 fbrx4
CI_fbrx13 = function13 ci-flow early check-utilization check-scan check-reset check-reset-fails
CI_fbrx4 = model-check4 function4 ci-flow early check-utilization check-scan check-reset

.PHONY: ci-level

ci: fbrx4-sources
	@mkdir -p $(CI_LOGS)
	@for level in $(CI_LEVELS); do \
	    { $(MAKE) --no-print-directory ci-level LEVEL=$$level > $(CI_LOGS)/$$level.log 2>&1; \
	      echo $$? > $(CI_LOGS)/$$level.status; } & \
	done; \
	wait; \
	status=0; \
	for level in $(CI_LEVELS); do \
	    cat $(CI_LOGS)/$$level.log; \
	    test "$$(cat $(CI_LOGS)/$$level.status)" = 0 || { echo "ci: $$level failed"; status=1; }; \
	done; \
	exit $$status

ci-level:
	@$(MAKE) --no-print-directory $(CI_$(LEVEL))

# the one level from a clean checkout to GDS, the scripted ECO, the whole sign-off of its result, the project's own
# checks, the clock report and the hand-off views with their comparison against flat timing
# SIGNOFF_RECORD=--record renews runs/signoff.csv, which must then be committed. SIGNOFF_RELEASE=--release holds the
# run to the release bars as well, with the record check comparing against runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
# The three parts run side by side, each with its log in build/signoff-logs/LEVEL.
SIGNOFF_LOGS = build/signoff-logs/$(LEVEL)

# fbrx13 and fbrx4 sign off the ECO's result after the clock pin slew stage
SIGNOFF_LAYOUT = $(if $(filter fbrx13 fbrx4,$(LEVEL)),clock-slew,eco)

signoff: $(SIGNOFF_LAYOUT)
	@mkdir -p $(SIGNOFF_LOGS)
	@{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    > $(SIGNOFF_LOGS)/signoff.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/signoff.status; } & \
	{ ( status=0; \
	    $(MAKE) --no-print-directory checks CHECKS_ECO_REQUIRED=1 || status=1; \
	    $(MAKE) --no-print-directory clock-report CHECKS_ECO_REQUIRED=1 || status=1; \
	    exit $$status ) > $(SIGNOFF_LOGS)/checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/checks.status; } & \
	{ $(MAKE) --no-print-directory views views-compare VIEWS_VARIANT=eco \
	    > $(SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/views.status; } & \
	wait; \
	status=0; \
	for part in checks views signoff; do \
	    cat $(SIGNOFF_LOGS)/$$part.log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$part.status)" = 0 || { echo "signoff: $$part failed"; status=1; }; \
	done; \
	exit $$status

# the README's picture, reduced from the one of release 1.2's database with the patch ringed
picture: flag-eco
	convert $(FLOW_WORK)/pictures/fbrx_flag.png -resize 960x -colors 64 -strip doc/layout.png
