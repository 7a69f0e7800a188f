set repository [file normalize [file dirname [info script]]/..]
source $repository/flow/clock_arrival.tcl
source $repository/scripts/stage.tcl

set stage [database_stage [setting CHECK_DB]]

proc cannot_run {check limit message} {
    puts "$check: $message"
    puts "CHECK $check error $limit FAIL $::stage"
    exit 1
}

proc clock_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dlygate*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# largest number of loads on one net between the clock port and the registers
proc largest_clock_fanout {port} {
    set largest 0
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {[clock_tree_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    return $largest
}

proc load_design {check limit {corner slow_1p08V_125C}} {
    if {[setting CHECK_DB] eq "" || ![file exists $::env(CHECK_DB)]} {
        cannot_run $check $limit "CHECK_DB must name an existing database"
    }
    # A SPEF that is named must exist, so that a missing extraction never falls back to estimates.
    set spef [setting CHECK_SPEF]
    if {$spef ne ""} {
        if {![file exists $spef]} {
            cannot_run $check $limit "$spef is missing"
        }
        set spef [file normalize $spef]
    }

    # standard cells as the flow and sign-off read them, from the flow's copy of the kit
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
    read_db $::env(CHECK_DB)
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                read_liberty $kit/sg13g2_sram/lib/[$master getName]_$corner.lib
            }
        }
    }
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }

    # A leaf net of a built tree has at most a few dozen loads, while an unbuilt one carries whole clock domains.
    set fanout [largest_clock_fanout clk]
    if {$fanout > 32} {
        cannot_run $check $limit "no clock tree in $::env(CHECK_DB): a net of clk drives $fanout loads"
    }

    # post-tree constraints, read from the repository root because they source their neighbours by relative path
    set ::clock_tree_built 1
    cd $::repository
    set constraints [expr {[info exists ::env(FBRX_CONSTRAINTS)] ? $::env(FBRX_CONSTRAINTS) : "constraints"}]
    read_sdc $constraints/fbrx_func.sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
        puts "parasitics: extracted, $spef"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: estimated from placement"
    }
    sta::worst_slack_cmd max
}
