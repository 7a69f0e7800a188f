# slow edges and setup margin
# Sign-off extraction of route-5 found single long nets with up to 1.4 times the capacitance that the global route
# estimates, from coupling to their own and neighbouring wires. Behind a weak driver with a slow edge, such a net cost
# 0.55 ns more than estimated. Edges are therefore held to 0.75 ns, well under the library's 2.5 ns, and setup is
# repaired to a margin that covers the rest of the difference between the estimate and the extraction. The limit
# binds only this stage's repair: it is not written into the stage's SDC, so detailed routing, the ECO and sign-off
# hold the library's limits, and a net can leave the routed layout with an edge above 0.75 ns.
source [file dirname [info script]]/rc.tcl
set transition_limit 0.75
set setup_margin 0.3
set_max_transition $transition_limit [current_design]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_ready.rpt

# antennas
# A margin on the ratio leaves less for the repair after detailed routing, where each round costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# timing at global route
estimate_parasitics -global_routing
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "global route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $setup_wns [total_negative_slack -max] $hold_wns]
puts [format "global route: %d slew and %d capacitance violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Detailed routing recovers a few tenths of a nanosecond of setup at most, so a larger miss is repaired before it starts.
if {$setup_wns < -0.3 || $hold_wns < -0.05} {
    error "timing at global route is too far off to start detailed routing"
}
