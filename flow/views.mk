VIEWS_VARIANT ?= eco
VIEWS_SOURCE = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/$(VIEWS_VARIANT)
VIEWS = build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) timeout 1800 openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

VIEWS_GEOMETRY = $(VIEWS)/fbrx.lef $(VIEWS)/fbrx.v $(VIEWS_CORNERS:%=$(VIEWS)/fbrx_%.spef) $(VIEWS_WORK)/fbrx.odb
VIEWS_FILES = $(VIEWS)/fbrx.gds $(VIEWS_GEOMETRY) $(VIEWS_CORNERS:%=$(VIEWS)/fbrx_%.lib) $(VIEWS_MODES:%=$(VIEWS)/fbrx_%.sdc)

# A session's log is shown when it fails, and its partial output is removed.
views_run = $(VIEWS_OPENROAD) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; rm -f $(3); exit 1; }

.PHONY: views views-check views-check-fails views-source

# The views are made from the database as it stands and never start a layout run.
views: $(VIEWS_FILES)
	@$(MAKE) --no-print-directory views-check

# The name of the source variant is kept, so that views of another variant are rebuilt.
$(VIEWS_WORK)/source: views-source
	@mkdir -p $(VIEWS_WORK)
	@echo $(VIEWS_SOURCE) | cmp -s - $@ || echo $(VIEWS_SOURCE) > $@

$(VIEWS)/fbrx.gds: $(VIEWS_SOURCE)/6_final.gds $(VIEWS_WORK)/source
	cp $< $@

$(VIEWS_GEOMETRY) &: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_WORK)/source flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$< $(call views_run,flow/views.tcl,geometry,$(VIEWS_GEOMETRY))

$(VIEWS)/fbrx_%.lib: $(VIEWS_WORK)/fbrx.odb $(VIEWS)/fbrx_%.spef flow/views_timing.tcl constraints/fbrx_func.sdc constraints/fbrx_crossings.sdc
	VIEWS_CORNER=$* $(call views_run,flow/views_timing.tcl,timing_$*,$@)

$(VIEWS)/fbrx_%.sdc: $(VIEWS_WORK)/fbrx.odb $(VIEWS_CORNERS:%=$(VIEWS)/fbrx_%.spef) flow/views_sdc.tcl constraints/fbrx_%.sdc constraints/fbrx_crossings.sdc
	VIEWS_MODE=$* $(call views_run,flow/views_sdc.tcl,sdc_$*,$@)

# A warning on reading a view fails the check too.
views-check:
	@mkdir -p $(VIEWS_WORK)
	@VIEWS_CHECK=$(VIEWS) $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/check.log 2>&1; \
	    status=$$?; grep -v "^\[INFO" $(VIEWS_WORK)/check.log; \
	    ! grep -q "^\[\(WARNING\|ERROR\)" $(VIEWS_WORK)/check.log || { echo "FAIL: a view was read with warnings"; exit 1; }; \
	    exit $$status

# The bad copy has the slow timing view in place of the fast one and one pin of the abstract renamed.
VIEWS_BAD = build/views-bad
views-check-fails: $(VIEWS_FILES)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@cp $(VIEWS)/fbrx.v $(VIEWS)/fbrx_slow.lib $(VIEWS)/fbrx_typ.lib $(VIEWS_BAD)
	@sed 's/fbrx_slow/fbrx_fast/' $(VIEWS)/fbrx_slow.lib > $(VIEWS_BAD)/fbrx_fast.lib
	@sed 's/ring_in_frame/ring_in_flag/' $(VIEWS)/fbrx.lef > $(VIEWS_BAD)/fbrx.lef
	@VIEWS_CHECK=$(VIEWS_BAD) $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_BAD)/check.log 2>&1; \
	    status=$$?; grep "FAIL" $(VIEWS_BAD)/check.log; \
	    test $$status -ne 0 && \
	    grep -q "FAIL: port ring_in_frame of fbrx.v is missing from fbrx.lef" $(VIEWS_BAD)/check.log && \
	    grep -q "outputs are not fastest at the fast corner" $(VIEWS_BAD)/check.log && \
	    echo "views check fails on its bad copy, as it must"
