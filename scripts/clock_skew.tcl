source [file dirname [info script]]/clock_arrivals.tcl

set limit 0.6
load_design clock_skew $limit

# spread of each clock over its flip-flops, macros aside
set skew {}
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            cannot_run clock_skew $limit "[get_full_name $pin] has no propagated arrival of $clock"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        cannot_run clock_skew $limit "no flip-flop is clocked by $clock"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    dict set skew $clock [expr {$latest - $earliest}]
    puts [format "%s: %d flip-flops, arrival %.3f ns at %s to %.3f ns at %s, skew %.3f ns" \
        $clock [llength $arrivals] $earliest $first $latest $last [dict get $skew $clock]]
}

set core_skew [dict get $skew clk]
puts [format "CHECK clock_skew %.3f %.1f %s %s" $core_skew $limit [expr {$core_skew <= $limit ? "PASS" : "FAIL"}] $stage]
exit [expr {$core_skew > $limit}]
