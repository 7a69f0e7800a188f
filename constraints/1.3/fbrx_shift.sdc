source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core domain ports
set clk_arrival [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_arrival -max 16.0 $core_in
set_input_delay {*}$clk_arrival -min 0.0 $core_in
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival -max 16.0 $core_out
set_output_delay {*}$clk_arrival -min 0.0 $core_out

# ring domain ports
set ring_arrival [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_data[*] ring_in_frame ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_in
set_input_delay {*}$ring_arrival -min 0.0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_output_delay {*}$ring_arrival -max 16.0 $ring_out
set_output_delay {*}$ring_arrival -min 0.0 $ring_out

source constraints/1.3/fbrx_crossings.sdc
