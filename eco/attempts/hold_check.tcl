# The router's checker on the ECO result of 1.1, with its clock nets held as eco/attempts/hold_wires.tcl holds them
# (HOLD_CHECK_HOLD=1, and 2 with the third attempt's trimmed rectangles) or as they are (0). It writes the markers to HOLD_CHECK_OUT.
foreach name {HOLD_CHECK_DB HOLD_CHECK_HOLD HOLD_CHECK_OUT FBRX_ROOT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
source $::env(FBRX_ROOT)/eco/attempts/hold_wires.tcl
read_db $::env(HOLD_CHECK_DB)
set ::held_wires {}
# 0: as it is, 1: held as in the second attempt, 2: held with trimmed rectangles as in the third
if {$::env(HOLD_CHECK_HOLD)} {
    hold_clock_nets [ord::get_db_block] {} [expr {$::env(HOLD_CHECK_HOLD) == 2}]
}
drt::check_drc -output_file $::env(HOLD_CHECK_OUT)
set file [open $::env(HOLD_CHECK_OUT)]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router's checker: $markers markers with [expr {[llength $::held_wires] / 2}] clock nets held"
