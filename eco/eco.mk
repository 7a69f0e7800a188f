# release 1.2: the saturation flag as an ECO on the signed-off database of release 1.1
# The patches in eco/ apply to copies in build/patched, and the 1.1 sources stay as they are.
PATCHED = build/patched
PATCHED_STAMPS = $(PATCHED)/stamps
PATCHED_INPUTS = $(shell jq -r '.files[]' design.json) $(wildcard tb/*.sv model/*.py) eco/rtl.patch eco/assertions.patch eco/model.patch eco/tb.patch
FLAG_VARIANT = flag
FLAG_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/$(FLAG_VARIANT)
FLAG_FLOW = $(ORFS) FLOW_VARIANT=$(FLAG_VARIANT) FBRX_RTL_FILES="$(shell jq -r '.files[]' eco/design.json)"

.PHONY: patched flag-synth eco-bench

# the twelve bench runs of release 1.2 on the patched RTL
eco-bench: patched
	signoff run signoff/fbrx_eco.toml --only lock,design,bench --out build/signoff/eco-bench -j $(SIGNOFF_JOBS)

patched:
	@$(STAGE) $(PATCHED_STAMPS)/patched.sum $(PATCHED_INPUTS) -- \
	    sh -c 'rm -rf $(PATCHED)/rtl $(PATCHED)/tb $(PATCHED)/model $(PATCHED)/tests && mkdir -p $(PATCHED) && \
	           cp -r rtl tb model $(PATCHED)/ && cat eco/rtl.patch eco/assertions.patch eco/model.patch eco/tb.patch | patch -s -p1 -d $(PATCHED) && \
	           $(MODEL_ENV) python3 $(PATCHED)/model/make_cases.py --out $(PATCHED)/tests/cases > $(PATCHED)/cases.log'

# the patched RTL, synthesized with the flow's settings; a change to the bench or model patches alone keeps it
flag-synth: patched
	@$(STAGE) $(PATCHED_STAMPS)/synth.sum $(shell jq -r '.files[]' eco/design.json) flow/config.mk flow/canonicalize.tcl -- \
	    $(FLAG_FLOW) do-yosys-canonicalize do-yosys do-1_synth

# the functional patch: fan-in cones of the new and changed registers, cut at nets of 1.1 proved equal
FLAG_WORK = $(FLOW_WORK)/flag
FLAG_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FLAG_SRAM_LIBERTY = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_typ_1p20V_25C.lib)
FLAG_READ_LIBS = read_liberty -lib $(FLAG_LIBERTY); $(foreach lib,$(FLAG_SRAM_LIBERTY),read_liberty -lib $(lib);)

.PHONY: flag-patch flag-eco

flag-patch: eco flag-synth
	@$(STAGE) $(PATCHED_STAMPS)/patch.sum $(STAMPS)/eco.sum $(PATCHED_STAMPS)/synth.sum eco/cones.py -- \
	    sh -c 'mkdir -p $(FLAG_WORK) && \
	           yosys -q -p "$(FLAG_READ_LIBS) read_verilog $(ECO_RESULTS)/6_final.v; hierarchy -top fbrx; \
	                        write_json $(FLAG_WORK)/release-1.1.json" && \
	           yosys -q -p "$(FLAG_READ_LIBS) read_verilog $(FLAG_RESULTS)/1_2_yosys.v; hierarchy -top fbrx; \
	                        setattr -mod -unset keep_hierarchy *; flatten -separator /; opt_clean -purge; \
	                        write_json $(FLAG_WORK)/patched.json" && \
	           python3 -B eco/cones.py --liberty $(FLAG_LIBERTY) --old $(FLAG_WORK)/release-1.1.json \
	               --new $(FLAG_WORK)/patched.json --tcl $(FLAG_WORK)/patch.tcl | tee $(FLAG_WORK)/patch.log'

# the ECO stage: release 1.1's database is extracted in a session of its own, patched, placed, clocked, stitched and
# routed again where it changed, and the stock final steps write the rest
FLAG_INPUTS = $(PATCHED_STAMPS)/patch.sum eco/flag.tcl eco/flag_extract.tcl eco/frozen.py flow/eco_parasitics.tcl flow/config.mk \
              $(SDC_FILES)
FLAG_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/fbrx/$(FLAG_VARIANT)/6_flag.log
FLAG_SESSION = FBRX_ROOT=$(CURDIR) FBRX_PATCH=$(FLAG_WORK)/patch.tcl $(FLAG_FLOW) CORNERS="slow fast typ"

flag-eco: flag-patch
	@$(STAGE) $(PATCHED_STAMPS)/eco.sum $(FLAG_INPUTS) -- \
	    sh -c '$(FLAG_SESSION) run RUN_SCRIPT=$(CURDIR)/eco/flag_extract.tcl RUN_LOG_NAME_STEM=6_flag_extract && \
	           $(FLAG_SESSION) run RUN_SCRIPT=$(CURDIR)/eco/flag.tcl RUN_LOG_NAME_STEM=6_flag && \
	           $(FLAG_FLOW) do-6_report do-gds && \
	           cp $(FLAG_RESULTS)/6_1_fill.sdc $(FLAG_RESULTS)/6_final.sdc'
	@grep -E "^(before|after|patch|gates of|repeaters|clock:|scan|fill cells|cells added|clock pin slew)" $(FLAG_LOG)
	@python3 -B eco/frozen.py $(FLAG_LOG) --out signoff/fbrx_eco.frozen.toml
	@QT_QPA_PLATFORM=offscreen $(FLAG_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/picture.tcl RUN_LOG_NAME_STEM=picture > /dev/null
	@convert $(FLOW_WORK)/pictures/fbrx_flag_plain.png -fill none -stroke white -strokewidth 2 \
	    -draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 6, $$2 }' $(FLOW_WORK)/pictures/fbrx_flag_cells.txt)" \
	    $(FLOW_WORK)/pictures/fbrx_flag.png

# release 1.2: the ECO, the whole sign-off of its result, the own checks on it, the clock report and the hand-off views
# The reset check simulates the patched RTL, and the clock gate duty of the clock power check comes from the 1.1 RTL,
# whose gates the patch leaves as they are.
FLAG_CHECKS = CHECKS_ECO=$(FLAG_RESULTS) CHECKS_ECO_REQUIRED=1 CHECKS_WORK=build/checks-flag \
    RESET_XCHECK="python3 -B scripts/reset_xcheck.py --patch eco/rtl.patch"
FLAG_VIEWS = VIEWS_VARIANT=$(FLAG_VARIANT) VIEWS=build/views-flag

.PHONY: eco-signoff flag-checks abstract-compare

# the abstract of release 1.2 against 1.1's, which make builds from 1.1's ECO result when it is missing
abstract-compare:
	@$(MAKE) --no-print-directory build/views/fbrx.lef
	@python3 -B eco/lef_compare.py build/views/fbrx.lef build/views-flag/fbrx.lef

flag-checks:
	@$(MAKE) --no-print-directory checks $(FLAG_CHECKS)

# The sign-off command, the own checks with the clock report, and the views run side by side, each with its log in
# build/eco-signoff, which is shown when all have ended.
ECO_SIGNOFF_LOGS = build/eco-signoff

eco-signoff: flag-eco
	@mkdir -p $(ECO_SIGNOFF_LOGS)
	@{ signoff run signoff/fbrx_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    > $(ECO_SIGNOFF_LOGS)/signoff.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/signoff.status; } & \
	{ { $(MAKE) --no-print-directory checks $(FLAG_CHECKS) && $(MAKE) --no-print-directory clock-report $(FLAG_CHECKS); } \
	    > $(ECO_SIGNOFF_LOGS)/checks.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/checks.status; } & \
	{ { $(MAKE) --no-print-directory views views-compare $(FLAG_VIEWS) && $(MAKE) --no-print-directory abstract-compare; } \
	    > $(ECO_SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/views.status; } & \
	wait; \
	status=0; \
	for part in checks views signoff; do \
	    cat $(ECO_SIGNOFF_LOGS)/$$part.log; \
	    test "$$(cat $(ECO_SIGNOFF_LOGS)/$$part.status)" = 0 || { echo "eco-signoff: $$part failed"; status=1; }; \
	done; \
	exit $$status

# every clock pin of 1.1 against 1.2 at the typical corner, on each database's flow extraction
# It fails while any pin of 1.1 on a leaf that took no new register reads slower. clock-pin-compare-self compares 1.1
# with itself, which must pass, and a copy of 1.2's dump with a garbled line, which must fail.
CLOCK_PINS_WORK = build/checks-flag/clock-pins
CLOCK_PINS = FBRX_ROOT=$(CURDIR) timeout 1800 openroad -no_splash -threads 1 -exit eco/clock_pins.tcl
CLOCK_PINS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fbrx

.PHONY: clock-pin-compare clock-pin-compare-self leaf-coupling

$(CLOCK_PINS_WORK)/%.txt: $(CLOCK_PINS_RESULTS)/%/6_final.odb $(CLOCK_PINS_RESULTS)/%/6_final.spef eco/clock_pins.tcl
	@mkdir -p $(CLOCK_PINS_WORK)
	@rm -f $@
	@CLOCK_PINS_DB=$< CLOCK_PINS_SPEF=$(word 2,$^) CLOCK_PINS_OUT=$@ $(CLOCK_PINS) > $(CLOCK_PINS_WORK)/$*.log 2>&1 \
	    || { tail -5 $(CLOCK_PINS_WORK)/$*.log; exit 1; }

clock-pin-compare: $(CLOCK_PINS_WORK)/eco.txt $(CLOCK_PINS_WORK)/$(FLAG_VARIANT).txt
	@python3 -B eco/clock_pins.py $^ > $(CLOCK_PINS_WORK)/compare.txt; status=$$?; cat $(CLOCK_PINS_WORK)/compare.txt; exit $$status

clock-pin-compare-self: $(CLOCK_PINS_WORK)/eco.txt $(CLOCK_PINS_WORK)/$(FLAG_VARIANT).txt
	@python3 -B eco/clock_pins.py $< $< | grep CHECK
	@sed '5s/ [^ ]* / slow /' $(word 2,$^) > $(CLOCK_PINS_WORK)/garbled.txt
	@if python3 -B eco/clock_pins.py $< $(CLOCK_PINS_WORK)/garbled.txt; then \
	    echo "clock pin comparison passed a garbled dump"; exit 1; \
	else echo "clock pin comparison fails on a garbled dump, as it must"; fi

# the cause on each untouched leaf that has a slower pin: rerouted, or the neighbour that gained the most coupling
leaf-coupling: $(CLOCK_PINS_WORK)/eco.txt $(CLOCK_PINS_WORK)/$(FLAG_VARIANT).txt
	@python3 -B eco/leaf_coupling.py $^ $(CLOCK_PINS_RESULTS)/eco/6_final.spef $(FLAG_RESULTS)/6_final.spef

# Attempts at the rule that no existing clock pin gets slower: the ECO stage with eco/attempts/*.patch applied to a copy
# of eco/flag.tcl, each in a variant of its own (flagspace, flaghold, flagtrim) beside release 1.2's, which they leave
# as it is. Compare one with make clock-pin-compare FLAG_VARIANT=flagspace CLOCK_PINS_WORK=build/checks-flag/clock-pins-space.
ATTEMPT_PATCHES_space = spacing
ATTEMPT_PATCHES_hold = spacing hold
ATTEMPT_PATCHES_trim = spacing hold trim
ATTEMPT_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/fbrx

.PHONY: flag-attempt-space flag-attempt-hold flag-attempt-trim hold-check

flag-attempt-space flag-attempt-hold flag-attempt-trim: flag-attempt-%: flag-eco
	@$(STAGE) $(PATCHED_STAMPS)/attempt-$*.sum $(PATCHED_STAMPS)/eco.sum $(FLAG_INPUTS) \
	    $(ATTEMPT_PATCHES_$*:%=eco/attempts/%.patch) eco/attempts/hold_wires.tcl -- \
	    sh -c 'mkdir -p $(FLAG_WORK)/attempt-$* $(ATTEMPT_OBJECTS)/flag$* && cp eco/flag.tcl $(FLAG_WORK)/attempt-$*/flag.tcl && \
	           for name in $(ATTEMPT_PATCHES_$*); do patch -s $(FLAG_WORK)/attempt-$*/flag.tcl < eco/attempts/$$name.patch || exit 1; done && \
	           cp $(ATTEMPT_OBJECTS)/$(FLAG_VARIANT)/flag_before*.spef $(ATTEMPT_OBJECTS)/flag$*/ && \
	           $(FLAG_SESSION) FLOW_VARIANT=flag$* run RUN_SCRIPT=$(FLAG_WORK)/attempt-$*/flag.tcl RUN_LOG_NAME_STEM=6_flag && \
	           $(FLAG_FLOW) FLOW_VARIANT=flag$* do-6_report'

# the router's checker on 1.1's ECO result with its clock nets held as the second attempt holds them, and as they are
HOLD_CHECK = FBRX_ROOT=$(CURDIR) HOLD_CHECK_DB=$(ECO_RESULTS)/6_final.odb timeout 1800 openroad -no_splash -threads 4 -exit \
    eco/attempts/hold_check.tcl

hold-check:
	@mkdir -p $(FLAG_WORK)/hold-check
	@for hold in 0 1 2; do \
	    HOLD_CHECK_HOLD=$$hold HOLD_CHECK_OUT=$(FLAG_WORK)/hold-check/markers_$$hold.rpt $(HOLD_CHECK) \
	        > $(FLAG_WORK)/hold-check/check_$$hold.log 2>&1 || { tail -5 $(FLAG_WORK)/hold-check/check_$$hold.log; exit 1; }; \
	    grep "router's checker" $(FLAG_WORK)/hold-check/check_$$hold.log; \
	done
