include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

FBRX4_FLOW = $(FBRX_ROOT)/fbrx4

# floorplan
export DIE_AREA = $(shell tclsh $(FBRX4_FLOW)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FBRX4_FLOW)/outline.tcl core)
