# The pilot memory is clocked through two delay cells, so that A_CLK lags its capture registers.
source [file dirname [info script]]/delay_clock_pin.tcl
delay_clock_pin u_pilot/u_store/u_macro A_CLK 2
