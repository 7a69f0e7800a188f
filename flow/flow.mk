FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_SETTINGS ?= $(FLOW_CONFIG)
FLOW_DESIGN ?= design.json
FLOW_OUTLINE ?= flow/outline.tcl
FLOW_CLOCK_TREE ?= flow/clock_tree.tcl
# The signed-off layout was built with 8 threads, and the count is pinned so that a rebuild repeats it.
NUM_CORES ?= 8
FBRX_RTL_FILES ?= $(shell jq -r '.files[]' $(FLOW_DESIGN))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) FBRX_RTL_FILES="$(FBRX_RTL_FILES)"
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/fbrx/base
STAMPS = $(FLOW_WORK)/stamps
STAGE = flow/stage.sh
# releases 1.3 and 2.0 read their own copies of the constraints
CONSTRAINTS ?= constraints
export FBRX_CONSTRAINTS = $(CONSTRAINTS)
SDC_FILES = $(CONSTRAINTS)/fbrx_func.sdc $(CONSTRAINTS)/fbrx_shift.sdc $(CONSTRAINTS)/fbrx_crossings.sdc
CHECK_FLOORPLAN = openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

SYNTH_INPUTS = $(FBRX_RTL_FILES) $(FLOW_SETTINGS) flow/canonicalize.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth.sum $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_OUTLINE) flow/tracks.tcl \
                   flow/fastroute.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sum $(FLOW_SETTINGS) $(SDC_FILES) flow/pins_free.tcl flow/pins.tcl flow/after_global_place.tcl \
               flow/reset_place.tcl flow/scan_stitch.tcl flow/pin_buffers.tcl flow/supplies.tcl
CTS_INPUTS = $(STAMPS)/place.sum $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_CLOCK_TREE) flow/cts.tcl flow/clock_targets.tcl flow/clock_arrival.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sum $(FLOW_SETTINGS) flow/route_layers.tcl flow/route_ready.tcl flow/rc.tcl flow/supplies.tcl
FINAL_INPUTS = $(STAMPS)/route.sum $(FLOW_SETTINGS)

.PHONY: synth floorplan place cts route final layout flow-report stage-report check-floorplan check-floorplan-fails ci-flow

synth:
	@$(STAGE) $(STAMPS)/synth.sum $(SYNTH_INPUTS) -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cell_count.tcl RUN_LOG_NAME_STEM=cell_count | grep -A2 "^synthesized"

# The constraints are copied anew, so that a change to them redoes the floorplan without synthesis.
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.sum $(FLOORPLAN_INPUTS) -- \
	    sh -c 'cp $(CONSTRAINTS)/fbrx_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan'

place: floorplan
	@$(STAGE) $(STAMPS)/place.sum $(PLACE_INPUTS) -- \
	    $(ORFS) do-place

cts: place
	@$(STAGE) $(STAMPS)/cts.sum $(CTS_INPUTS) -- \
	    $(ORFS) do-cts

# Global routing stops on overflow, and flow/route_ready.tcl stops on timing that detailed routing could not recover.
route: cts
	@$(STAGE) $(STAMPS)/route.sum $(ROUTE_INPUTS) -- \
	    $(ORFS) do-5_1_grt do-5_2_route

final: route
	@$(STAGE) $(STAMPS)/final.sum $(FINAL_INPUTS) -- \
	    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

layout: final
	@QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture

flow-report: place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=fbrx_report > $(FLOW_WORK)/report.log 2>&1; \
	    status=$$?; grep -v "^read_\|^\[INFO" $(FLOW_WORK)/report.log; exit $$status
	@for log in $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_WORK)/report.log; do \
	    test -f $$log || { echo "FAIL: $$log is missing"; exit 1; }; \
	    ! grep -E "STA-0349|STA-047[0-9]" $$log || { echo "FAIL: a constraint matches nothing"; exit 1; }; \
	done

# timing, electrical limits and cell count of a stage after the tree, in one mode
REPORT_STAGE ?= 6_final
REPORT_MODE ?= func
stage-report:
	@FBRX_STAGE=$(REPORT_STAGE) FBRX_MODE=$(REPORT_MODE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	    RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$(REPORT_MODE)

check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SETTINGS="$(FLOW_SETTINGS)" $(CHECK_FLOORPLAN)

# The bad case must fail on its wrong pin side, not on anything else.
check-floorplan-fails: place
	@CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_SETTINGS=tests/cases/flow_settings_bad_pin_side.mk $(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_bad_case.log 2>&1; \
	    status=$$?; grep "FAIL" $(FLOW_WORK)/check_bad_case.log; \
	    test $$status -ne 0 && grep -q "FAIL: the settings put ring_clk on the east edge" $(FLOW_WORK)/check_bad_case.log

ci-flow: flow-report check-floorplan check-floorplan-fails
