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
