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
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Detailed routing recovers a few tenths of a nanosecond of setup at most, so a larger miss is repaired before it starts.
if {$setup_wns < -0.3 || $hold_wns < -0.05} {
    error "timing at global route is too far off to start detailed routing"
}
