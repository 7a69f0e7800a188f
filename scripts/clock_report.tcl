source [file dirname [info script]]/clock_arrivals.tcl
source [file dirname [info script]]/clock_activity.tcl

# The report has no limit and prints no CHECK line. A section that cannot be computed stops it with a FAIL line.
proc cannot_report {message} {
    puts "clock_report: $message"
    puts "FAIL clock_report"
    exit 1
}

set corner [setting CHECK_CORNER]
set summary [file normalize [setting CHECK_SUMMARY]]
set database [setting CHECK_DB]
if {$database eq "" || ![file exists $database]} {
    cannot_report "CHECK_DB must name an existing database"
}
set spef [setting CHECK_SPEF]
if {$spef ne ""} {
    if {![file exists $spef]} {
        cannot_report "$spef is missing"
    }
    set spef [file normalize $spef]
}
if {[setting CHECK_SUMMARY] eq ""} {
    cannot_report "CHECK_SUMMARY must name the file that collects the corner figures"
}

# standard cell and SRAM Liberty corners
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$corner ne "" && ![dict exists $corners $corner]} {
    cannot_report "CHECK_CORNER must be one of [dict keys $corners], not $corner"
}

# latest arrival of a clock at the clock pins of flip-flops or of macros, sorted
proc clock_pin_arrivals {clock macros} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] != $macros} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            cannot_report "[get_full_name $pin] has no propagated arrival of $clock"
        }
        lappend arrivals [list $arrival [get_full_name [$pin instance]]]
    }
    return [lsort -real -index 0 $arrivals]
}

# one row of the corner table
proc spread {label arrivals} {
    if {![llength $arrivals]} {
        cannot_report "no pin for $label"
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + [lindex $arrival 0]}]
    }
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set mean [expr {$total / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%-20s %6d %9.3f %7.3f %7.3f %7.3f  %s  %s" \
        $label [llength $arrivals] $earliest $mean $latest $skew $first $last]
    return [list $earliest $mean $latest $skew]
}

# one corner's Liberty, the post-tree constraints and the parasitics
proc load_corner {corner} {
    lassign [dict get $::corners $corner] cell_corner sram_corner
    set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
    if {![file exists $cell_liberty]} {
        cannot_report "$cell_liberty is missing"
    }
    read_liberty $cell_liberty
    read_db $::database
    set sram_liberties {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} {
                continue
            }
            set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner.lib
            if {![file exists $liberty]} {
                cannot_report "$liberty is missing"
            }
            read_liberty $liberty
            lappend sram_liberties [file tail $liberty]
        }
    }

    # A database from before clock tree synthesis is refused, as in the skew check, because its arrivals describe no tree.
    set fanout [largest_clock_fanout clk]
    if {$fanout > 32} {
        cannot_report "no clock tree in $::database: a net of clk drives $fanout loads"
    }

    # post-tree constraints
    set ::clock_tree_built 1
    cd $::repository
    set constraints [expr {[info exists ::env(FBRX_CONSTRAINTS)] ? $::env(FBRX_CONSTRAINTS) : "constraints"}]
    read_sdc $constraints/fbrx_func.sdc
    set_propagated_clock [all_clocks]
    puts "corner $corner: standard cells $cell_corner, SRAMs $sram_corner ([llength $sram_liberties] Liberty files)"
    if {$::spef ne ""} {
        read_spef $::spef
        puts "parasitics: $::spef, the same SPEF at every corner"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: estimated from placement"
    }
    sta::worst_slack_cmd max
}

if {$corner ne ""} {
    load_corner $corner

    # insertion delay
    puts "latest rising arrivals in ns, with the derates of the constraints"
    puts [format "%-20s %6s %9s %7s %7s %7s  %s" group pins earliest mean latest skew "earliest and latest"]
    set clk_arrivals [clock_pin_arrivals clk 0]
    set lane_arrivals {}
    foreach arrival $clk_arrivals {
        if {[regexp {^gen_lane\\?\[} [lindex $arrival 1]]} {
            lappend lane_arrivals $arrival
        }
    }
    set row [list $corner]
    lappend row {*}[spread "clk flip-flops" $clk_arrivals]
    lappend row [lindex [spread "clk lane flip-flops" $lane_arrivals] 3]
    lappend row {*}[lrange [spread "clk SRAM A_CLK" [clock_pin_arrivals clk 1]] 0 2]
    lappend row {*}[spread "ring_clk flip-flops" [clock_pin_arrivals ring_clk 0]]

    set rows [open $summary a]
    puts $rows $row
    close $rows
    exit 0
}

# The last session reads the typical corner for the power of the clock network.
if {[catch {read_gate_duty} gates]} {
    cannot_report $gates
}
load_corner typ

# clock network
set block [ord::get_db_block]
set cells {}
set masters {}
set networks {}
foreach port {clk ring_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![clock_tree_cell $inst]} {
                continue
            }
            dict set cells $inst 1
            set master [[$inst getMaster] getName]
            dict incr networks "$port $master"
            dict set masters $master 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
if {![dict size $cells]} {
    cannot_report "no buffer, inverter, delay cell or clock gate on clk or ring_clk in $database"
}
puts "clock network of $database"
puts [format "%-24s %6s %9s" master clk ring_clk]
set totals {clk 0 ring_clk 0}
foreach master [lsort -dictionary [dict keys $masters]] {
    set counts {}
    foreach port {clk ring_clk} {
        set count [expr {[dict exists $networks "$port $master"] ? [dict get $networks "$port $master"] : 0}]
        dict incr totals $port $count
        lappend counts $count
    }
    puts [format "%-24s %6d %9d" $master {*}$counts]
}
puts [format "%-24s %6d %9d" total {*}[dict values $totals]]
puts "largest fanout on a clock net: clk [largest_clock_fanout clk], ring_clk [largest_clock_fanout ring_clk]"

# Hold repair names its cells hold<n> under a hierarchy prefix, and the leaf name is matched.
set holds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set named [regexp {(^|/)hold[^/]*$} [$inst getName]]
    set delay [expr {[string match sg13g2_dlygate* $master] && ![dict exists $cells $inst]}]
    if {$named || $delay} {
        dict incr holds $master
    }
}
if {![dict size $holds]} {
    cannot_report "no hold buffer in $database: no cell named hold* and no delay cell off the clock network"
}
set count 0
set parts {}
foreach master [lsort [dict keys $holds]] {
    incr count [dict get $holds $master]
    lappend parts "[dict get $holds $master] $master"
}
puts "hold buffers: $count ([join $parts {, }])"

# corner summary
if {![file exists $summary]} {
    cannot_report "$summary is missing, so no corner was reported"
}
set rows [open $summary]
set lines [split [string trim [read $rows]] \n]
close $rows
puts ""
puts [format "%-6s %29s %10s %10s %21s %29s" "" "clk flip-flops" "core" "lane" "SRAM A_CLK" "ring_clk flip-flops"]
puts [format "%-6s %9s %9s %9s %10s %10s %10s %10s %9s %9s %9s" \
    corner earliest mean latest skew skew earliest latest earliest latest skew]
foreach corner [dict keys $corners] {
    set found [lsearch -all -inline -index 0 $lines $corner]
    if {[llength $found] != 1} {
        cannot_report "$summary holds [llength $found] rows for corner $corner"
    }
    set row [lindex $found 0]
    if {[llength $row] != 13} {
        cannot_report "unparsed row in $summary: $row"
    }
    lassign $row name clk_earliest clk_mean clk_latest core_skew lane_skew \
        sram_earliest sram_mean sram_latest ring_earliest ring_mean ring_latest ring_skew
    puts [format "%-6s %9.3f %9.3f %9.3f %10.3f %10.3f %10.3f %10.3f %9.3f %9.3f %9.3f" \
        $name $clk_earliest $clk_mean $clk_latest $core_skew $lane_skew \
        $sram_earliest $sram_latest $ring_earliest $ring_latest $ring_skew]
}

# clock network power
if {[catch {set_clock_activity $gates} cells]} {
    cannot_report $cells
}
if {[catch {clock_network_power $cells} types]} {
    cannot_report $types
}
puts ""
puts "clock network power in mW at the typical corner, workload activity ([database_stage $database])"
report_clock_power $types
