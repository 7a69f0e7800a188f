export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FBRX_FLOW)/pdn.tcl
export FBRX_MACRO_HALO = 20
export FBRX_PINS_NORTH = s_axis_*
export FBRX_PINS_SOUTH = m_axis_*
export FBRX_PINS_WEST = ring_in_* ring_out_*
export FBRX_PINS_EAST = clk rst_n test_mode scan_* ring_clk ring_rst_n
