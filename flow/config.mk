export DESIGN_NAME = fbrx
export DESIGN_NICKNAME = fbrx
export PLATFORM = ihp-sg13g2

FBRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FBRX_FLOW = $(FBRX_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# sources and views
export VERILOG_FILES = $(abspath $(FBRX_RTL_FILES))
export SDC_FILE = $(FBRX_ROOT)/constraints/fbrx_func.sdc
export FBRX_SDC = $(SDC_FILE)
export FBRX_SCAN_FREE = 1
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The stock metrics cost about three minutes a stage at this size. The flow reports give the figures instead.
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 9708
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FBRX_FLOW)/canonicalize.tcl

# floorplan
export DIE_AREA = $(shell tclsh $(FBRX_FLOW)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FBRX_FLOW)/outline.tcl core)
export MAKE_TRACKS = $(FBRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(FBRX_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FBRX_FLOW)/scan_replace.tcl
export FBRX_MACRO_HALO = 20
export MACRO_PLACE_HALO = $(FBRX_MACRO_HALO) $(FBRX_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FBRX_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FBRX_FLOW)/pins.tcl
export FBRX_PINS_NORTH = s_axis_*
export FBRX_PINS_SOUTH = m_axis_*
export FBRX_PINS_WEST = ring_*
export FBRX_PINS_EAST = clk rst_n test_mode scan_*
export TAPCELL_TCL = $(FBRX_FLOW)/rows.tcl
export PDN_TCL = $(FBRX_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FBRX_FLOW)/pins_free.tcl
export PRE_IO_PLACEMENT_TCL = $(FBRX_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FBRX_FLOW)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FBRX_FLOW)/supplies.tcl

# clock tree
# flow/clock_tree.tcl builds the trunk and the H-tree to eight taps, gives a clock gate a copy in each slice that holds
# eight or more of its registers, and adds the tap and clock gate nets to CTS_ARGS, so that the tree builder makes only
# the local trees. It characterizes its wires with the largest buffer of the list, so sg13g2_buf_16 is left out: the
# local trees drive at most a few hundred microns of Metal2 and Metal3, and sg13g2_buf_4 drives a cluster of eight.
# Buffers go only every 250 um and at cluster roots, which keeps the trees shallow, and flow/cts.tcl splits a root that
# is left with more than eight loads.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 250
export CTS_ARGS = -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                  -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -repair_clock_nets
export PRE_CTS_TCL = $(FBRX_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FBRX_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FBRX_FLOW)/route_layers.tcl
# antennas are repaired in route_ready.tcl, with a margin on the ratio
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FBRX_FLOW)/route_ready.tcl
export POST_DETAIL_ROUTE_TCL = $(FBRX_FLOW)/supplies.tcl

# fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
