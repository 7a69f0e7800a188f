source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# samples in
set clk_arrival [at_mean_arrival clk]
set samples_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$clk_arrival -max 4.4 $samples_in
set_input_delay {*}$clk_arrival -min 0.0 $samples_in
set_output_delay {*}$clk_arrival -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports s_axis_tready]

# results out
set_input_delay {*}$clk_arrival -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports m_axis_tready]
set results_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_arrival -max 3.9 $results_out
set_output_delay {*}$clk_arrival -min 0.0 $results_out

# ring
set ring_arrival [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_in
set_input_delay {*}$ring_arrival -min 0.0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_arrival -max 16.0 $ring_out
set_output_delay {*}$ring_arrival -min 0.0 $ring_out

# test ports
# Scan ports carry data only while shifting, which the shift mode times with its own budgets. Here they get a nominal 1 ns budget and keep their hold checks, so that the flow also repairs hold on them.
set scan_in_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_arrival -max 1.0 $scan_in_core
set_input_delay {*}$clk_arrival -min 0.0 $scan_in_core
set scan_out_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival -max 1.0 $scan_out_core
set_output_delay {*}$clk_arrival -min 0.0 $scan_out_core
set_input_delay {*}$ring_arrival -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]

# test controls
# The flow reads this file with FBRX_SCAN_FREE set and leaves scan_en and test_mode free, so that repair also covers the shift paths.
if {[info exists ::env(FBRX_SCAN_FREE)]} {
    # Both change only between test phases. An input delay on clk would time the ring domain against a clock without a common period, so they get a one-cycle bound from the port instead.
    set_max_delay 9.708 -from [get_ports {scan_en test_mode}]
    # static test controls have no hold relation
    set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low in functional operation, so clock gates and reset synchronizers work normally
    set_case_analysis 0 [get_ports test_mode]
}

# asynchronous resets
# rst_n and ring_rst_n enter fbrx_reset_sync, which asserts asynchronously and releases through two flops.
# ring_rst_n also enters fbrx_reset_sample, whose first stage samples it on clk.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The shift mode times reset removal from the ports, so the flow keeps that check for hold repair.
if {[info exists ::env(FBRX_SCAN_FREE)]} {
    set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
} else {
    # no hold relation exists for an asynchronous reset input
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

source constraints/1.3/fbrx_crossings.sdc
