ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fbrx/eco
ECO_INPUTS = $(STAMPS)/final.sum flow/eco.tcl flow/eco_extract.tcl flow/eco_parasitics.tcl flow/config.mk $(SDC_FILES)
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
