VIEWS_VARIANT ?= eco
VIEWS_SOURCE = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/$(VIEWS_VARIANT)
VIEWS ?= build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) timeout 1800 openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) timeout 1800 sta -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(corner)_%))

VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS)/fbrx_%.spef) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/fbrx_%.spef)
VIEWS_GEOMETRY = $(VIEWS)/fbrx.lef $(VIEWS)/fbrx.v $(VIEWS_SPEF) $(VIEWS_WORK)/fbrx.odb
VIEWS_FILES = $(VIEWS)/fbrx.gds $(VIEWS_GEOMETRY) $(VIEWS_MODELS:%=$(VIEWS)/fbrx_%.lib) $(VIEWS_MODES:%=$(VIEWS)/fbrx_%.sdc)
VIEWS_CONSTRAINTS = $(VIEWS_MODES:%=$(CONSTRAINTS)/fbrx_%.sdc) $(CONSTRAINTS)/fbrx_crossings.sdc

# A session's log is shown when it fails, and its partial output is removed.
views_run = $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; rm -f $(3); exit 1; }

.PHONY: views views-check views-check-fails views-compare views-compare-fails views-source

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
	VIEWS_DB=$< $(call views_run,$(VIEWS_OPENROAD) flow/views.tcl,geometry,$(VIEWS_GEOMETRY))

# one session for each corner and mode, named as corner_mode
$(VIEWS)/fbrx_%.lib: $(VIEWS_WORK)/fbrx.odb $(VIEWS_SPEF) flow/views_timing.tcl $(VIEWS_CONSTRAINTS)
	VIEWS_CORNER=$(word 1,$(subst _, ,$*)) VIEWS_MODE=$(word 2,$(subst _, ,$*)) \
	    $(call views_run,$(VIEWS_OPENROAD) flow/views_timing.tcl,timing_$*,$@)

$(VIEWS)/fbrx_%.sdc: $(VIEWS_WORK)/fbrx.odb $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_CONSTRAINTS)
	VIEWS_MODE=$* $(call views_run,$(VIEWS_OPENROAD) flow/views_sdc.tcl,sdc_$*,$@)

# A warning on reading a view fails the check too.
views-check:
	@mkdir -p $(VIEWS_WORK)
	@VIEWS_CHECK=$(VIEWS) $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/check.log 2>&1; \
	    status=$$?; grep -v "^\[INFO" $(VIEWS_WORK)/check.log; \
	    ! grep -q "^\[\(WARNING\|ERROR\)" $(VIEWS_WORK)/check.log || { echo "FAIL: a view was read with warnings"; exit 1; }; \
	    exit $$status

# The bad copy has the slow func model in place of the fast one, the nominal typical func model in place of the derated one,
# no typical shift model, one pin of the abstract renamed, another without its antenna figures and TopMetal2 obstructed.
VIEWS_BAD ?= $(VIEWS)-bad
views-check-fails: $(VIEWS_FILES)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@cp $(VIEWS)/fbrx.v $(VIEWS)/fbrx_func.sdc $(VIEWS)/fbrx_shift.sdc $(VIEWS_BAD)
	@cp $(filter-out %/fbrx_fast_func.lib %/fbrx_typ_func.lib %/fbrx_typ_shift.lib,$(VIEWS_MODELS:%=$(VIEWS)/fbrx_%.lib)) $(VIEWS_BAD)
	@sed 's/fbrx_slow_func/fbrx_fast_func/' $(VIEWS)/fbrx_slow_func.lib > $(VIEWS_BAD)/fbrx_fast_func.lib
	@cp $(VIEWS_WORK)/fbrx_typ_func_nominal.lib $(VIEWS_BAD)/fbrx_typ_func.lib
	@sed -e 's/ring_in_frame/ring_in_flag/' \
	    -e '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/{/ANTENNA/d}' \
	    -e 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;/' $(VIEWS)/fbrx.lef > $(VIEWS_BAD)/fbrx.lef
	@VIEWS_CHECK=$(VIEWS_BAD) $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_BAD)/check.log 2>&1; \
	    status=$$?; grep "FAIL" $(VIEWS_BAD)/check.log; \
	    test $$status -ne 0 && \
	    grep -q "FAIL: port ring_in_frame of fbrx.v is missing from fbrx.lef" $(VIEWS_BAD)/check.log && \
	    grep -q "FAIL: func: .* outputs are not fastest at the fast corner" $(VIEWS_BAD)/check.log && \
	    grep -q "FAIL: .*/fbrx_typ_shift.lib is missing" $(VIEWS_BAD)/check.log && \
	    grep -q "FAIL: fbrx_typ_func.lib does not state that its setup and hold arcs carry the derates" $(VIEWS_BAD)/check.log && \
	    grep -q "FAIL: input pin s_axis_tvalid of fbrx.lef has no ANTENNAGATEAREA" $(VIEWS_BAD)/check.log && \
	    grep -q "FAIL: fbrx.lef obstructs TopMetal2" $(VIEWS_BAD)/check.log && \
	    echo "views check fails on its bad copy, as it must"

# model against flat timing of the netlist with its parasitics, port by port, in every corner and mode
VIEWS_MARGIN ?= 0.010
VIEWS_COMPARE = VIEWS_MARGIN=$(VIEWS_MARGIN) $(VIEWS_STA) flow/views_compare.tcl

$(VIEWS_WORK)/flat_%.txt: $(VIEWS)/fbrx.v $(VIEWS_SPEF) $(VIEWS)/fbrx_%.lib $(VIEWS_MODES:%=$(VIEWS)/fbrx_%.sdc) flow/views_compare.tcl
	VIEWS_RUN=$* VIEWS_SIDE=flat $(call views_run,$(VIEWS_COMPARE),flat_$*,$@)

views-compare: $(VIEWS_MODELS:%=$(VIEWS_WORK)/flat_%.txt)
	@status=0; \
	for run in $(VIEWS_MODELS); do \
	    VIEWS_RUN=$$run VIEWS_SIDE=model $(VIEWS_COMPARE) > $(VIEWS_WORK)/model_$$run.log 2>&1 || status=1; \
	    grep -v "^Warning\|^\[INFO\|taken$$" $(VIEWS_WORK)/model_$$run.log; \
	done; \
	exit $$status

# The nominal model, without the derate, must miss the flat figures.
views-compare-fails: $(VIEWS_WORK)/flat_typ_func.txt
	@VIEWS_RUN=typ_func VIEWS_SIDE=model VIEWS_MODEL=$(VIEWS_WORK)/fbrx_typ_func_nominal.lib $(VIEWS_COMPARE) \
	    > $(VIEWS_WORK)/model_nominal.log 2>&1; \
	    status=$$?; grep "FAIL\|views compare" $(VIEWS_WORK)/model_nominal.log | tail -6; \
	    test $$status -ne 0 && \
	    grep -q "FAIL: typ_func: s_axis_tvalid setup slack .* on the model and .* flat" $(VIEWS_WORK)/model_nominal.log && \
	    echo "views compare fails on the nominal model, as it must"
