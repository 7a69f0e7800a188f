# release 2.0: the four-lane derivative, level fbrx4
# Its sources are release 1.3's patched copies with the patches below applied to a copy in build/fbrx4. Every flow,
# check and view target of make builds fbrx4 when LEVEL=fbrx4 is given, in build folders of its own.
FBRX4 = build/fbrx4
FBRX4_PATCHES = $(wildcard fbrx4/rtl.patch fbrx4/assertions.patch fbrx4/model.patch fbrx4/tb.patch)

ifeq ($(LEVEL),fbrx4)
FLOW_WORK = $(CURDIR)/build/flow4
FLOW_CONFIG = fbrx4/config.mk
FLOW_SETTINGS = flow/config.mk fbrx4/config.mk
FLOW_DESIGN = fbrx4/design.json
FLOW_OUTLINE = fbrx4/outline.tcl
CONSTRAINTS = constraints/1.3
CHECKS_WORK = build/checks4
VIEWS = build/views4
export CHECK_DESIGN = fbrx4/design.json
export CHECK_CLOCK_POWER_LIMIT = 21
synth: fbrx4-sources
endif

.PHONY: fbrx4-sources

fbrx4-sources: fbrx13-sources
	@$(STAGE) $(FBRX4)/stamps/sources.sum $(FBRX13_INPUTS) $(FBRX4_PATCHES) -- \
	    sh -c 'rm -rf $(FBRX4)/rtl $(FBRX4)/tb $(FBRX4)/model $(FBRX4)/tests && mkdir -p $(FBRX4) && \
	           cp -r $(FBRX13)/rtl $(FBRX13)/tb $(FBRX13)/model $(FBRX4)/ && \
	           cat $(FBRX4_PATCHES) | patch -s -p1 -d $(FBRX4) && \
	           $(MODEL_ENV) python3 $(FBRX4)/model/make_cases.py --lanes 4 --out $(FBRX4)/tests/cases > $(FBRX4)/cases.log'

# layout, ECO, the whole sign-off, the own checks, the clock report and the views of fbrx4, as make signoff does for fbrx
.PHONY: signoff4 picture4

signoff4:
	@$(MAKE) --no-print-directory signoff LEVEL=fbrx4

# the README's picture of fbrx4, reduced from the one of its ECO's database
picture4:
	@$(MAKE) --no-print-directory clock-slew LEVEL=fbrx4
	convert build/flow4/pictures/fbrx_routed.png -resize 960x -colors 64 -strip doc/fbrx4_layout.png

include fbrx4/function.mk
