set run $::env(VIEWS_RUN)
lassign [split $run _] corner mode
set side $::env(VIEWS_SIDE)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set model $out/fbrx_$run.lib
if {[info exists ::env(VIEWS_MODEL)] && $::env(VIEWS_MODEL) ne ""} {
    set model $::env(VIEWS_MODEL)
}
set flat_figures $work/flat_$run.txt

# clk and ring_clk are asynchronous, and every query repeats that they have no common period
suppress_msg 1010

proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# clock of each port, from the model's arcs
# Inputs with a setup and a hold arc and outputs with a clock-to-output arc are compared. In the func mode the resets have a
# setup arc only, because the block bounds them by set_max_delay, so they are left out there.
set arcs {}
set pin ""
set clock ""
foreach line [split [text_of $model] \n] {
    if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
        set clock ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
    if {[regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;} $line -> type]} {
        dict set arcs $pin $type $clock
    }
}
set compared {}
dict for {pin types} $arcs {
    if {[dict exists $types rising_edge]} {
        dict set compared $pin [list output [dict get $types rising_edge]]
    } elseif {[dict exists $types setup_rising] && [dict exists $types hold_rising]} {
        if {[dict get $types setup_rising] ne [dict get $types hold_rising]} {
            error "$pin has setup and hold arcs to different clocks in [file tail $model]"
        }
        dict set compared $pin [list input [dict get $types setup_rising]]
    }
}
if {![dict size $compared]} {
    error "[file tail $model] has no port arc to compare"
}

switch $corner {
    slow {
        set cells slow_1p08V_125C
        set memories slow_1p08V_125C
    }
    typ {
        set cells typ_1p20V_25C
        set memories typ_1p20V_25C
    }
    fast {
        set cells fast_1p32V_m40C
        set memories fast_1p32V_m55C
    }
    default {
        error "VIEWS_RUN is $run, whose corner must be slow, typ or fast"
    }
}

# flat netlist with its parasitics, read as a chip would read it
if {$side eq "flat"} {
    set netlist [text_of $out/fbrx.v]
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    foreach memory [lsort -unique [regexp -all -inline -line {^\s*RM_IHPSG13_\w+} $netlist]] {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[string trim $memory]_$memories.lib
    }
    read_verilog $out/fbrx.v
    link_design fbrx
    read_spef $out/fbrx_$corner.spef
    sta::with_output_to_variable annotation {
        report_parasitic_annotation
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
        error "fbrx_$corner.spef leaves drivers partly annotated:\n$annotation"
    }
    puts [string trim $annotation]

# model in a top that only passes the ports through
} elseif {$side eq "model"} {
    set declarations {}
    set names {}
    foreach line [split [text_of $out/fbrx.v] \n] {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction name]} {
            lappend declarations "  [string trim $line]"
            lappend names $name
        }
    }
    set file [open $work/compare_top.v w]
    puts $file "module fbrx_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  fbrx block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $file endmodule
    close $file
    read_liberty $model
    read_verilog $work/compare_top.v
    link_design fbrx_top
} else {
    error "VIEWS_SIDE is $side, and must be flat or model"
}

# constraints as the chip sets them
# Clocks, uncertainty, derates, case analysis and loads come from the mode's hand-off SDC, and every compared port gets a budget
# of zero from its clock's edge at the port. The chip derates all cells, the model's delay arcs included.
set taken 0
foreach line [split [text_of $out/fbrx_$mode.sdc] \n] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_timing_derate|set_case_analysis|set_load)\s} $line]} {
        eval $line
        incr taken
    }
}
puts "fbrx_$mode.sdc: $taken lines taken"
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]

# Clocks are propagated on both sides. With an ideal clock, OpenSTA takes the block's clock tree path off the model's arcs.
set_propagated_clock [all_clocks]
dict for {port kind} $compared {
    lassign $kind direction clock
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# worst slack of each port
proc worst_slack {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option [get_ports $port] -path_delay $delay] {
        set slack [expr {[$end slack] * 1e9}]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    if {$worst eq ""} {
        error "no $delay path $option $port"
    }
    return $worst
}

set figures {}
dict for {port kind} $compared {
    lassign $kind direction clock
    dict set figures $port [list $direction $clock [worst_slack $direction $port max] [worst_slack $direction $port min]]
}

if {$side eq "flat"} {
    set file [open $flat_figures w]
    dict for {port figure} $figures {
        puts $file "$port $figure"
    }
    close $file
    puts "flat slack of [dict size $figures] ports written to [file tail $flat_figures]"
    exit
}

# model against flat
set margin $::env(VIEWS_MARGIN)
set flat {}
foreach line [split [string trim [text_of $flat_figures]] \n] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
set groups {}
set counts {}
set outside 0
foreach port [dict keys $flat] {
    if {![dict exists $figures $port]} {
        puts "FAIL: $run: $port has a flat figure and no model arc"
        incr outside
    }
}
dict for {port figure} $figures {
    lassign $figure direction clock setup hold
    if {![dict exists $flat $port]} {
        puts "FAIL: $run: $port has no flat figure"
        incr outside
        continue
    }
    lassign [dict get $flat $port] - - flat_setup flat_hold
    foreach check {setup hold} model_slack [list $setup $hold] flat_slack [list $flat_setup $flat_hold] {
        set difference [expr {$model_slack - $flat_slack}]
        set key "$clock $direction $check"
        if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 1])} {
            dict set groups $key [list $port $difference $flat_slack $model_slack]
        }
        dict lappend counts $key $port
        if {abs($difference) > $margin} {
            puts [format "FAIL: %s: %s %s slack %.3f ns on the model and %.3f ns flat, %.3f ns apart" $run $port $check $model_slack $flat_slack $difference]
            incr outside
        }
    }
}
puts [format "%-10s %-8s %-7s %-5s %5s  %-18s %8s %8s %8s" run clock ports check count "largest difference" flat model "model-flat"]
foreach key [lsort [dict keys $groups]] {
    lassign $key clock direction check
    lassign [dict get $groups $key] port difference flat_slack model_slack
    puts [format "%-10s %-8s %-7s %-5s %5d  %-18s %8.3f %8.3f %8.3f" $run $clock ${direction}s $check [llength [dict get $counts $key]] $port $flat_slack $model_slack $difference]
}
if {$outside} {
    puts "views compare: $run: $outside slacks differ by more than $margin ns"
    exit 1
}
puts "views compare: $run: every port within $margin ns"
