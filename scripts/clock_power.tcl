source [file dirname [info script]]/clock_arrivals.tcl
source [file dirname [info script]]/clock_activity.tcl

# 16 mW is the goal of release 1.1, 21 mW that of the four-lane level
set limit [expr {[setting CHECK_CLOCK_POWER_LIMIT] eq "" ? 16.0 : [setting CHECK_CLOCK_POWER_LIMIT]}]

# The figure is defined on extracted parasitics, so a database without its SPEF is refused.
if {[setting CHECK_SPEF] eq ""} {
    cannot_run clock_power $limit "CHECK_SPEF must name the extraction of the database"
}
load_design clock_power $limit typ_1p20V_25C
if {[catch {read_gate_duty} gates]} {
    cannot_run clock_power $limit $gates
}
if {[catch {set_clock_activity $gates} cells]} {
    cannot_run clock_power $limit $cells
}
if {[catch {clock_network_power $cells} types]} {
    cannot_run clock_power $limit $types
}

puts "clock network power in mW at the typical corner, workload activity"
set total [report_clock_power $types]
puts [format "CHECK clock_power %.2f %.1f %s %s" $total $limit [expr {$total <= $limit ? "PASS" : "FAIL"}] $stage]
exit [expr {$total > $limit}]
