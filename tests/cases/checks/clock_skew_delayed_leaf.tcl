# The core reset synchronizer is clocked through four delay cells, far off the tree.
source [file dirname [info script]]/delay_clock_pin.tcl
delay_clock_pin u_core_reset/stable* CLK 4
