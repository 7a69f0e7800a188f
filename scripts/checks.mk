CHECKS_WORK ?= build/checks
CHECKS_CASES = tests/cases/checks
CHECKS_OPENROAD = timeout 1800 openroad -no_splash -threads 4 -exit

# make signoff sets CHECKS_ECO_REQUIRED=1, so that every layout check reads the ECO result and fails without it.
# Otherwise the latest layout is chosen when the recipe runs, so that a flow run earlier in the same make sees its own
# result.
CHECKS_ECO = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/eco
CHECKS_ECO_REQUIRED ?=
ifeq ($(CHECKS_ECO_REQUIRED),1)
CHECKS_LAYOUT ?= $(CHECKS_ECO)/6_final.odb
CHECKS_SPEF ?= $(CHECKS_ECO)/6_final.spef
CHECKS_NETLIST ?= $(CHECKS_ECO)/6_final.v
else
CHECKS_LAYOUT ?= $$(for db in $(CHECKS_ECO)/6_final.odb $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb); do \
    if test -f $$db; then echo $$db; break; fi; done)
CHECKS_SPEF ?= $$(case "$(CHECKS_LAYOUT)" in *6_final.odb) ls $$(dirname $(CHECKS_LAYOUT))/6_final.spef 2>/dev/null;; esac)
CHECKS_NETLIST ?= $$(case "$(CHECKS_LAYOUT)" in *6_final.odb) ls $$(dirname $(CHECKS_LAYOUT))/6_final.v 2>/dev/null;; *) echo $(CHECKS_LAYOUT);; esac)
endif
CHECKS_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_1_floorplan.odb
CHECKS_SYNTH_DB ?= $(FLOW_RESULTS)/1_synth.odb
FLOW_SETTING = $$($(MAKE) -s --no-print-directory -f $(FLOW_CONFIG) --eval 'setting: ; @echo $$($(1))' setting)

SCAN_SHIFT = python3 -B scripts/scan_shift.py
RESET_XCHECK = python3 -B scripts/reset_xcheck.py
CLOCK_SKEW = CHECK_DB=$(CHECKS_LAYOUT) CHECK_SPEF=$(CHECKS_SPEF) $(CHECKS_OPENROAD) scripts/clock_skew.tcl
SRAM_CLOCK = CHECK_DB=$(CHECKS_LAYOUT) CHECK_SPEF=$(CHECKS_SPEF) $(CHECKS_OPENROAD) scripts/sram_clock.tcl
GATING_SHARE = CHECK_DB=$(CHECKS_LAYOUT) $(CHECKS_OPENROAD) scripts/gating_share.tcl
GATE_DUTY_WORK = $(CHECKS_WORK)/gate_duty
CLOCK_POWER = CHECK_DB=$(CHECKS_LAYOUT) CHECK_SPEF=$(CHECKS_SPEF) CHECK_GATE_DUTY_WORK=$(GATE_DUTY_WORK) \
    $(CHECKS_OPENROAD) scripts/clock_power.tcl
UTILIZATION = CHECK_DB=$(CHECKS_FLOORPLAN_DB) CHECK_SYNTH_DB=$(CHECKS_SYNTH_DB) \
    CHECK_DIE_AREA="$(call FLOW_SETTING,DIE_AREA)" CHECK_CORE_AREA="$(call FLOW_SETTING,CORE_AREA)" \
    $(CHECKS_OPENROAD) scripts/utilization.tcl

CHECKS_TARGETS = check-scan check-reset check-skew check-sram-clock check-gating check-clock-power check-utilization

.PHONY: checks checks-fail $(CHECKS_TARGETS) $(CHECKS_TARGETS:%=%-fails)

check-scan:
	$(SCAN_SHIFT) $(CHECKS_NETLIST) --work $(CHECKS_WORK)/scan

check-reset:
	$(RESET_XCHECK) --work $(CHECKS_WORK)/reset

check-skew:
	$(CLOCK_SKEW)

check-sram-clock:
	$(SRAM_CLOCK)

check-gating:
	$(GATING_SHARE)

check-clock-power:
	$(CLOCK_POWER)

check-utilization:
	$(UTILIZATION)

# every target runs, and the group fails if any of them did
define run_each
	@failed=""; \
	for target in $(1); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; done; \
	if test -n "$$failed"; then echo "failed:$$failed"; exit 1; fi
endef

checks:
	$(call run_each,$(CHECKS_TARGETS))

# A bad input is caught only by a miss with a figure, never by a check that could not run.
define expect_miss
	@mkdir -p $(CHECKS_WORK)
	@$(2) > $(CHECKS_WORK)/$(1)_bad.log 2>&1; status=$$?; \
	grep -v "STA-1010" $(CHECKS_WORK)/$(1)_bad.log | tail -n 12; \
	if test $$status -ne 0 && grep -Eq "^CHECK $(1) -?[0-9][0-9.]* \S+ FAIL \S+$$" $(CHECKS_WORK)/$(1)_bad.log; \
	then echo "$(1) fails on its bad input, as it must"; \
	else echo "$(1) did not report a miss on its bad input"; exit 1; fi
endef

check-scan-fails:
	$(call expect_miss,scan_shift,$(SCAN_SHIFT) $(CHECKS_LAYOUT) --work $(CHECKS_WORK)/scan_bad --edit $(CHECKS_CASES)/scan_swapped_flops.tcl)

check-reset-fails:
	$(call expect_miss,reset_xcheck,$(RESET_XCHECK) --work $(CHECKS_WORK)/reset_bad --patch $(CHECKS_CASES)/reset_xcheck_valid_unreset.patch)

check-skew-fails:
	$(call expect_miss,clock_skew,CHECK_EDIT=$(CHECKS_CASES)/clock_skew_delayed_leaf.tcl $(CLOCK_SKEW))

check-sram-clock-fails:
	$(call expect_miss,sram_clock,CHECK_EDIT=$(CHECKS_CASES)/sram_clock_late_macro.tcl $(SRAM_CLOCK))

check-gating-fails:
	$(call expect_miss,gating_share,CHECK_EDIT=$(CHECKS_CASES)/gating_share_lanes_ungated.tcl $(GATING_SHARE))

check-clock-power-fails:
	$(call expect_miss,clock_power,CHECK_EDIT=$(CHECKS_CASES)/clock_power_buffers_enlarged.tcl $(CLOCK_POWER))

check-utilization-fails:
	$(call expect_miss,utilization,CHECK_EDIT=$(CHECKS_CASES)/utilization_short_die.tcl $(UTILIZATION))

checks-fail:
	$(call run_each,$(CHECKS_TARGETS:%=%-fails))

# clock tree figures at every corner, for run records
CHECK_DB ?= $(CHECKS_LAYOUT)
ifeq ($(CHECKS_ECO_REQUIRED),1)
CHECK_SPEF ?= $(CHECKS_SPEF)
else
CHECK_SPEF ?= $$(case "$(CHECK_DB)" in *6_final.odb) ls $$(dirname $(CHECK_DB))/6_final.spef 2>/dev/null;; esac)
endif
CLOCK_REPORT_FILE = $(CHECKS_WORK)/clock_report.txt
CLOCK_REPORT_CORNERS = $(CHECKS_WORK)/clock_report_corners.txt
CLOCK_REPORT = CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SUMMARY=$(CLOCK_REPORT_CORNERS) \
    CHECK_GATE_DUTY_WORK=$(GATE_DUTY_WORK) $(CHECKS_OPENROAD) scripts/clock_report.tcl

.PHONY: clock-report

# Every corner gets a session of its own, because corners read into one session mix their delays.
# The last session adds the clock network, the corner table and the clock network power at the typical corner.
clock-report:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CLOCK_REPORT_FILE) $(CLOCK_REPORT_CORNERS)
	@status=0; \
	for corner in slow typ fast; do \
	    CHECK_CORNER=$$corner $(CLOCK_REPORT) >> $(CLOCK_REPORT_FILE) 2>&1 || { status=1; break; }; \
	    echo >> $(CLOCK_REPORT_FILE); \
	done; \
	test $$status -ne 0 || CHECK_CORNER= $(CLOCK_REPORT) >> $(CLOCK_REPORT_FILE) 2>&1 || status=1; \
	cat $(CLOCK_REPORT_FILE); \
	exit $$status
