include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

FBRX4_FLOW = $(FBRX_ROOT)/fbrx4

# floorplan
export DIE_AREA = $(shell tclsh $(FBRX4_FLOW)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FBRX4_FLOW)/outline.tcl core)

# constraints of releases 1.3 and 2.0
export SDC_FILE = $(FBRX_ROOT)/constraints/1.3/fbrx_func.sdc
