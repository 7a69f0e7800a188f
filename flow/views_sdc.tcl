set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set repository [file normalize [file dirname [info script]]/..]

# all three corners
# The reference register is chosen nearest the mean clock arrival at every corner that is loaded, so one register serves them all.
define_corners slow typ fast
read_db $work/fbrx.odb

# Standard cells come from the platform, as the flow and sign-off read them. The kit's own copies are a later revision with other delays.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach {corner cells memories} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform_libs/sg13g2_stdcell_$cells.lib
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                read_liberty -corner $corner $kit/sg13g2_sram/lib/[$master getName]_$memories.lib
            }
        }
    }
    sta::set_path_divider |
    read_spef -corner $corner $work/fbrx_$corner.spef
    sta::set_path_divider /
}

# sign-off form of the mode, after the tree
unset -nocomplain ::env(FBRX_SCAN_FREE)
set ::clock_tree_built 1
cd $repository
set constraints [expr {[info exists ::env(FBRX_CONSTRAINTS)] ? $::env(FBRX_CONSTRAINTS) : "constraints"}]
read_sdc $constraints/fbrx_$mode.sdc

# reference registers that the helper chose
set reference {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    if {[dict exists $reference $clock]} {
        error "at_mean_arrival chose two registers for $clock"
    }
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $label]
    if {[get_pins $pattern] ne $::clock_arrival::chosen($key)} {
        error "get_pins {$pattern} does not find the reference register of $clock"
    }
    dict set reference $clock $pattern
    puts "$mode: $clock counts from $label"
}

# The copy needs neither the helper nor the repository. The helper's result is written out, and the crossings are taken in.
proc lines_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [split [string trimright $text \n] \n]
}

set copy {}
foreach line [lines_of $constraints/fbrx_$mode.sdc] {
    if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
        continue
    }
    if {[regexp {^source (constraints/\S+\.sdc)$} $line -> included]} {
        lappend copy {*}[lines_of $included]
        continue
    }
    if {[regexp {^(set \w+ )\[at_mean_arrival (\w+)\]$} $line -> head clock]} {
        if {![dict exists $reference $clock]} {
            error "no reference register was chosen for $clock"
        }
        set line "$head\[list -clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source } $line]} {
        error "$constraints/fbrx_$mode.sdc: no rule to copy '$line'"
    }
    lappend copy $line
}
set file [open $out/fbrx_$mode.sdc w]
puts $file [join $copy \n]
close $file
