# Clock pin slew of every register and SRAM at the typical corner, on a database and its flow extraction, one line per pin:
# pin, slew in ns, clock net. eco/clock_pins.py compares the dumps of 1.1 and 1.2.
# A missing file or setting stops the session with an error, so that the comparison never reads a partial dump.
foreach name {CLOCK_PINS_DB CLOCK_PINS_SPEF CLOCK_PINS_OUT FBRX_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(CLOCK_PINS_DB)
set spef $::env(CLOCK_PINS_SPEF)
foreach path [list $database $spef] {
    if {![file exists $path]} {
        error "$path is missing"
    }
}

# one corner in this session, as the flow's clock report reads it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $database
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
        }
    }
}
set ::clock_tree_built 1
cd $::env(FBRX_ROOT)
read_sdc constraints/fbrx_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set lines {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "[get_full_name $pin] has no net"
    }
    lappend lines [format "%s %.5f %s" [get_full_name $pin] [get_property $pin slew_max] [$net getName]]
}
if {![llength $lines]} {
    error "no register clock pin in $database"
}
set file [open $::env(CLOCK_PINS_OUT) w]
puts $file [join $lines \n]
close $file
puts "clock pins: [llength $lines] written to $::env(CLOCK_PINS_OUT)"
