# clk and ring_clk crossings
# Every path between the two domains ends on the first stage of an fbrx_sync or starts at a held register, which stays stable while its request or acknowledge is synchronized.
set sync_inputs [get_pins -hierarchical {*/u_sync_*/meta*/D}]
# Synthesis names each held register after the crossing signal that it drives.
set ring_held [get_cells {u_ring/cross_write* u_ring/cross_address* u_ring/cross_wdata*}]
set core_held [get_cells {u_regs/cross_status* u_regs/cross_rdata*}]

# the ring request reaches the core domain only through an fbrx_sync
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_inputs
# a synchronizer has no hold relation with the other domain
set_false_path -hold -from [get_clocks ring_clk] -to $sync_inputs

# the acknowledge and the core reset status reach the ring domain only through an fbrx_sync
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to $sync_inputs
# a synchronizer has no hold relation with the other domain
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# held access words are copied into the core domain once the request is synchronized
set_max_delay 9.708 -ignore_clock_latency -from $ring_held -to [get_clocks clk]
# held words change only once the acknowledge or the core reset flag has returned, after the core has copied them,
# so there is no hold relation
set_false_path -hold -from $ring_held -to [get_clocks clk]

# held responses are copied into the ring domain once the acknowledge is synchronized
set_max_delay 9.708 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
# held words change only after the next request arrives, so there is no hold relation
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
