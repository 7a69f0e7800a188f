# setup slack of the worst endpoints at the slow corner in the func mode, for comparing the flow's estimate with the
# extraction (make correlation)
# FBRX_SLACK_DB      database to time, in the flow variant's results folder
# FBRX_SLACK_SPEF    extraction of that database at the slow corner; when empty, the database is routed globally again
#                    with the route stage's layer adjustments and timed on the layer RC of flow/rc.tcl
# FBRX_SLACK_OUT     table written, in ns: endpoint, slack, data arrival, required time, arrival at the startpoint
#                    (launch clock latency and clock-to-output), capture clock latency, startpoint
# FBRX_SLACK_COUNT   number of endpoints
# FBRX_SLACK_DETAIL  endpoints whose worst path is reported in full, stage by stage (optional)
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {FBRX_SLACK_DB FBRX_SLACK_SPEF FBRX_SLACK_OUT FBRX_SLACK_COUNT} {
    if {![info exists ::env($name)]} {
        error "endpoint slack: $name is not set"
    }
}
if {$::env(CORNERS) ne "slow"} {
    error "endpoint slack: run with CORNERS=slow alone, since corners read into one session mix their delays"
}
set database $::env(FBRX_SLACK_DB)
set spef $::env(FBRX_SLACK_SPEF)
# the constraints of the tree stage only let the design load; the func mode's own are read below
load_design $database 4_cts.sdc

set ::clock_tree_built 1
sta::clear_sta
read_sdc [file dirname $::env(FBRX_SDC)]/fbrx_func.sdc
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "endpoint slack: $spef is missing"
    }
    read_spef -corner slow $spef
    set parasitics "extraction [file tail $spef]"
} else {
    source [file dirname [info script]]/route_layers.tcl
    pin_access
    global_route
    source [file dirname [info script]]/rc.tcl
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
}
puts [format "endpoint slack: [file tail $database], $parasitics, setup WNS %.3f ns" [worst_slack -max -corner slow]]

set out [open $::env(FBRX_SLACK_OUT) w]
puts $out "endpoint\tslack\tarrival\trequired\tstart_arrival\tcapture_clock\tstartpoint"
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                  -group_path_count $::env(FBRX_SLACK_COUNT) -endpoint_path_count 1] {
    puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" \
        [get_full_name [$path pin]] [expr {[$path slack] * 1e9}] \
        [expr {[$path data_arrival_time] * 1e9}] [expr {[$path data_required_time] * 1e9}] \
        [get_property [lindex [get_property $path points] 0] arrival] [expr {[$path target_clk_delay] * 1e9}] \
        [get_full_name [get_property $path startpoint]]]
    if {[incr count] == $::env(FBRX_SLACK_COUNT)} {
        break
    }
}
close $out
if {$count < $::env(FBRX_SLACK_COUNT)} {
    error "endpoint slack: $count endpoints found, $::env(FBRX_SLACK_COUNT) asked for"
}
puts "endpoint slack: $count endpoints written to $::env(FBRX_SLACK_OUT)"

if {[info exists ::env(FBRX_SLACK_DETAIL)]} {
    foreach endpoint $::env(FBRX_SLACK_DETAIL) {
        report_checks -path_delay max -corner slow -to [get_pins $endpoint] -fields {slew cap fanout} -digits 3
    }
}
