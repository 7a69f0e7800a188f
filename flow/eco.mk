ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/eco
ECO_INPUTS = $(STAMPS)/final.sum flow/eco.tcl flow/eco_extract.tcl flow/eco_parasitics.tcl $(FLOW_SETTINGS) $(SDC_FILES)
ECO_FLOW = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

# The ECO edits the routed database into 6_1_fill.odb of its own variant, and the stock final steps write the rest.
# Its result is the database that make signoff signs off, and the routed picture is redrawn from it.
# The routed database is extracted in a session of its own first (flow/eco_parasitics.tcl says why).
# Its session also loads the typical corner, so that its figures cover the corners that sign-off reads.
eco: layout
	@$(STAGE) $(STAMPS)/eco.sum $(ECO_INPUTS) -- \
	    sh -c '$(ECO_FLOW) CORNERS="slow fast typ" run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract && \
	           $(ECO_FLOW) CORNERS="slow fast typ" run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	           $(ECO_FLOW) do-6_report do-gds && \
	           cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc'
	@grep -E "^(before|after|cells added|port buffers|pins over|clock padding|endpoints left|nets whose)" $(FLOW_WORK)/logs/ihp-sg13g2/fbrx/eco/6_eco.log
	@QT_QPA_PLATFORM=offscreen $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture

# Register clock pins over 145 ps at the typical corner on the ECO's result get their leaf driver sized up, in the ECO's
# variant, which levels fbrx13 and fbrx4 sign off. A result without such a pin is left as it is.
CLOCK_SLEW_INPUTS = $(STAMPS)/eco.sum flow/clock_slew.tcl flow/clock_slew_extract.tcl flow/eco_parasitics.tcl \
                    $(FLOW_SETTINGS) $(SDC_FILES)
CLOCK_SLEW_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/fbrx/eco/6_slew.log

.PHONY: clock-slew

clock-slew: eco
	@$(STAGE) $(STAMPS)/slew.sum $(CLOCK_SLEW_INPUTS) -- \
	    sh -c '$(ECO_FLOW) CORNERS=typ run RUN_SCRIPT=$(CURDIR)/flow/clock_slew_extract.tcl RUN_LOG_NAME_STEM=6_slew_extract && \
	           $(ECO_FLOW) CORNERS=typ run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=6_slew && \
	           if grep -q "^leaf drivers sized up" $(CLOCK_SLEW_LOG); then \
	               $(ECO_FLOW) do-6_report do-gds && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; fi'
	@grep -E "^(before:|after:|clock pins over|leaf driver|[0-9]+ nets routed)" $(CLOCK_SLEW_LOG)
	@QT_QPA_PLATFORM=offscreen $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture

# the flow's setup estimate at global route against the extraction of the routed base layout, which the ECO makes
# before its edits, on the extraction's worst endpoints at the slow corner (runs, Global route against extraction)
CORRELATION_WORK = $(FLOW_WORK)/correlation
CORRELATION_COUNT ?= 200
ENDPOINT_SLACK = $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl

.PHONY: correlation

correlation: eco
	@mkdir -p $(CORRELATION_WORK)
	@FBRX_SLACK_DB=5_1_grt.odb FBRX_SLACK_SPEF= FBRX_SLACK_OUT=$(CORRELATION_WORK)/estimate.tsv \
	    FBRX_SLACK_COUNT=3000 $(ENDPOINT_SLACK) RUN_LOG_NAME_STEM=slack_estimate | grep "^endpoint slack"
	@FBRX_SLACK_DB=6_final.odb FBRX_SLACK_SPEF=$(FLOW_WORK)/objects/ihp-sg13g2/fbrx/eco/eco_before_slow.spef \
	    FBRX_SLACK_OUT=$(CORRELATION_WORK)/extraction.tsv FBRX_SLACK_COUNT=$(CORRELATION_COUNT) \
	    $(ENDPOINT_SLACK) RUN_LOG_NAME_STEM=slack_extraction | grep "^endpoint slack"
	@python3 -B scripts/endpoint_compare.py $(CORRELATION_WORK)/estimate.tsv $(CORRELATION_WORK)/extraction.tsv \
	    --count $(CORRELATION_COUNT)
