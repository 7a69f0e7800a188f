source [file dirname [info script]]/clock_arrivals.tcl

set limit 0.3
load_design sram_clock $limit

# flip-flops whose data pin a net reaches, through buffers placed by repair
proc capture_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $flops
}

set worst_lag ""
set failures 0
foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set name [$sram getName]
    set sram_clock [clock_arrival [get_pins $name/A_CLK] clk]
    if {$sram_clock eq ""} {
        cannot_run sram_clock $limit "$name/A_CLK has no propagated arrival of clk"
    }

    # capture registers, one for each output bit
    set outputs 0
    set lags {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        set flops [capture_flops [$iterm getNet]]
        if {![llength $flops]} {
            puts "$name/[[$iterm getMTerm] getName] reaches no capture register"
            incr failures
        }
        foreach flop $flops {
            set arrival [clock_arrival [get_pins [$flop getName]/CLK] clk]
            if {$arrival eq ""} {
                cannot_run sram_clock $limit "[$flop getName]/CLK has no propagated arrival of clk"
            }
            lappend lags [expr {$sram_clock - $arrival}]
        }
    }
    if {!$outputs || ![llength $lags]} {
        cannot_run sram_clock $limit "$name has no connected A_DOUT pin"
    }
    set lags [lsort -real $lags]
    set lag [lindex $lags end]
    set worst_lag [expr {$worst_lag eq "" ? $lag : max($worst_lag, $lag)}]

    # read path at the slow corner
    set paths [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max]
    if {![llength $paths]} {
        cannot_run sram_clock $limit "$name has no timed read path"
    }
    puts [format "%-36s A_CLK %.3f ns, %d capture registers, A_CLK lags them by %.3f to %.3f ns, read slack %.3f ns" \
        $name $sram_clock [llength $lags] [lindex $lags 0] $lag [get_property [lindex $paths 0] slack]]
}
if {$worst_lag eq ""} {
    cannot_run sram_clock $limit "the database holds no SRAM"
}

set passed [expr {$worst_lag <= $limit && !$failures}]
puts [format "CHECK sram_clock %.3f %.1f %s %s" $worst_lag $limit [expr {$passed ? "PASS" : "FAIL"}] $stage]
exit [expr {!$passed}]
