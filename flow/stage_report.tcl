source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FBRX_STAGE)
load_design $stage.odb 3_place.sdc
set spef $::env(RESULTS_DIR)/$stage.spef

# The signoff helper keeps the input delays that carry a reference pin, so each mode needs a session of its own.
set mode [expr {[info exists ::env(FBRX_MODE)] ? $::env(FBRX_MODE) : "func"}]
set ::clock_tree_built 1
sta::clear_sta
unset -nocomplain ::env(FBRX_SCAN_FREE)
read_sdc [file dirname $::env(FBRX_SDC)]/fbrx_$mode.sdc
if {[file exists $spef]} {
    set parasitics extracted
    read_spef $spef
} elseif {[grt::have_routes]} {
    set parasitics "estimated from global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# timing
puts "$stage $mode parasitics: $parasitics"
puts [format "$mode slow setup: WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "$mode fast hold: WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts [format "$mode slow hold: WNS %.3f ns" [worst_slack -min -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow -digits 3

# cells
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "$stage: %d standard cells, %.0f um2 without fill" $cells [expr {$area / $dbu / $dbu}]]
