include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# constraints of releases 1.3 and 2.0
export SDC_FILE = $(FBRX_ROOT)/constraints/1.3/fbrx_func.sdc
