# release 1.3: fbrx with the memory request and reset mend, level fbrx13
# Its sources are release 1.2's patched copies with the patches below applied to a copy in build/fbrx13, and it is
# laid out anew from synthesis. Every flow, check and view target of make builds it when LEVEL=fbrx13 is given.
FBRX13 = build/fbrx13
FBRX13_PATCHES = $(wildcard fbrx13/rtl.patch fbrx13/assertions.patch fbrx13/model.patch fbrx13/tb.patch)
FBRX13_INPUTS = $(PATCHED_INPUTS) $(FBRX13_PATCHES)

ifeq ($(LEVEL),fbrx13)
FLOW_WORK = $(CURDIR)/build/flow13
FLOW_CONFIG = fbrx13/config.mk
FLOW_SETTINGS = flow/config.mk fbrx13/config.mk
FLOW_DESIGN = fbrx13/design.json
CONSTRAINTS = constraints/1.3
CHECKS_WORK = build/checks13
VIEWS = build/views13
export CHECK_DESIGN = fbrx13/design.json
synth: fbrx13-sources
endif

.PHONY: fbrx13-sources bench13 function13 signoff13

fbrx13-sources: patched
	@$(STAGE) $(FBRX13)/stamps/sources.sum $(FBRX13_INPUTS) -- \
	    sh -c 'rm -rf $(FBRX13)/rtl $(FBRX13)/tb $(FBRX13)/model $(FBRX13)/tests && mkdir -p $(FBRX13) && \
	           cp -r $(PATCHED)/rtl $(PATCHED)/tb $(PATCHED)/model $(FBRX13)/ && \
	           cat $(FBRX13_PATCHES) | patch -s -p1 -d $(FBRX13) && \
	           $(MODEL_ENV) python3 $(FBRX13)/model/make_cases.py --out $(FBRX13)/tests/cases > $(FBRX13)/cases.log'

bench13: fbrx13-sources
	signoff run signoff/fbrx13.toml --only lock,design,bench --out build/signoff/fbrx13-bench -j $(SIGNOFF_JOBS)

function13: fbrx13-sources
	signoff run signoff/fbrx13.toml --only lock,design,bench,coverage,mutants --out build/signoff/fbrx13-function -j $(SIGNOFF_JOBS)

# layout, ECO, the whole sign-off, the own checks, the clock report and the views of release 1.3
signoff13:
	@$(MAKE) --no-print-directory signoff LEVEL=fbrx13

# Release 1.3 keeps the outline, TopMetal1 straps, and the edge and layer of every pin of release 1.1. Its pins are
# placed against its own cell placement, so their places along the edges are reported. Pins are final after
# placement, so release 1.1's placement is built for the comparison.
PIN_COMPARE_WORK = build/checks13/pins
PIN_DUMP = timeout 600 openroad -no_splash -exit scripts/pin_dump.tcl > /dev/null
FBRX11_PLACED = build/flow/results/ihp-sg13g2/fbrx/base/3_place.odb

.PHONY: pin-compare pin-compare-fails fbrx11-place

fbrx11-place:
	@$(MAKE) --no-print-directory place LEVEL=fbrx

define pin_compare
	@mkdir -p $(PIN_COMPARE_WORK)
	@CHECK_DB=$(FBRX11_PLACED) CHECK_OUT=$(PIN_COMPARE_WORK)/fbrx11.txt $(PIN_DUMP)
	@CHECK_DB=$(1) CHECK_OUT=$(PIN_COMPARE_WORK)/$(2).txt $(PIN_DUMP)
	python3 -B scripts/pin_compare.py $(PIN_COMPARE_WORK)/fbrx11.txt $(PIN_COMPARE_WORK)/$(2).txt
endef

pin-compare: fbrx11-place
	$(call pin_compare,build/flow13/results/ihp-sg13g2/fbrx/eco/6_final.odb,fbrx13)

# fbrx4's outline and straps must fail the comparison
pin-compare-fails: fbrx11-place
	@mkdir -p $(PIN_COMPARE_WORK)
	@CHECK_DB=$(FBRX11_PLACED) CHECK_OUT=$(PIN_COMPARE_WORK)/fbrx11.txt $(PIN_DUMP)
	@CHECK_DB=build/flow4/results/ihp-sg13g2/fbrx/base/3_place.odb CHECK_OUT=$(PIN_COMPARE_WORK)/fbrx4.txt $(PIN_DUMP)
	@python3 -B scripts/pin_compare.py $(PIN_COMPARE_WORK)/fbrx11.txt $(PIN_COMPARE_WORK)/fbrx4.txt > $(PIN_COMPARE_WORK)/fails.log; \
	    status=$$?; tail -n 2 $(PIN_COMPARE_WORK)/fails.log; \
	    test $$status -ne 0 && grep -q "^CHECK pin_compare [0-9]* 0 FAIL" $(PIN_COMPARE_WORK)/fails.log && \
	    echo "pin_compare fails on fbrx4's layout, as it must"

# the README's picture of release 1.3, reduced from the one of its ECO's database
.PHONY: picture13
picture13:
	@$(MAKE) --no-print-directory clock-slew LEVEL=fbrx13
	convert build/flow13/pictures/fbrx_routed.png -resize 960x -colors 64 -strip doc/fbrx13_layout.png
