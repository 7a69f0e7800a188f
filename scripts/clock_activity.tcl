# Every proc raises an error with its reason, and the caller turns it into its own failure line.

# measured gates, keyed by their RTL instance below the top
proc read_gate_duty {} {
    set work [setting CHECK_GATE_DUTY_WORK]
    if {$work eq ""} {
        set work $::repository/build/checks/gate_duty
    }
    if {[catch {exec python3 -B $::repository/scripts/gate_duty.py --work [file normalize $work] 2>@ stdout} table]} {
        error "the gate duty simulation failed"
    }
    set table [lindex [split [string trim $table] \n] end]
    if {![file exists $table]} {
        error "the gate duty simulation named no table"
    }
    set file [open $table]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    set gates {}
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]} {
            error "unparsed line in $table: $line"
        }
        lassign $fields gate clock_edges gated_edges fraction enable_duty enable_toggles
        dict set gates $gate [list $fraction $enable_duty [expr {double($enable_toggles) / $clock_edges}]]
    }
    puts "gate duty: [dict size $gates] gates measured in the workload, [file tail $table]"
    return $gates
}

# timer pin of a database pin, found by its exact name
# Database names escape brackets and slashes that are part of a name (gen_lane\[0\].u_lane), as the timer's lookup expects.
proc timer_pin {inst pin} {
    set found [sta::find_pin [$inst getName]/$pin]
    if {$found eq "" || $found eq "NULL"} {
        error "the timer has no pin [$inst getName]/$pin"
    }
    return $found
}

# RTL instance of a clock gate cell, whose netlist name ends in the wrapper's cell
# The clock tree stage copies a gate for its registers in another slice as <wrapper>/u_cell_<slice>, with the
# original's enable; such a copy takes its original's measured duty where the original is a clock gate too.
proc gate_instance {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)/u_cell$} $name -> wrapper]} {
        return [string map {/ .} $wrapper]
    }
    if {[regexp {^(.*)_[0-9]+$} [$inst getName] -> original_name] && [regexp {^(.*)/u_cell_[0-9]+$} $name -> wrapper]} {
        set original [[ord::get_db_block] findInst $original_name]
        if {$original ne "NULL" && [[$original getMaster] getName] eq [[$inst getMaster] getName]} {
            return [string map {/ .} $wrapper]
        }
    }
    error "clock gate $name is not the cell of an fbrx_clock_gate"
}

# Sets the activity of every pin on clk and ring_clk and on the nets their buffers, inverters, delay cells and gates
# drive: two transitions a period above the gates, the measured share of clock pulses below them.
# Returns the clock network cells, each with its clock.
proc set_clock_activity {gates} {
    set block [ord::get_db_block]
    set cells {}
    set unmatched $gates
    set activities {}
    foreach port {clk ring_clk} {
        set period [get_property [get_clocks $port] period]
        set nets [list [list [[$block findBTerm $port] getNet] 1.0 0]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets entry]
            lassign $entry net fraction inverted
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set duty [expr {$inverted ? 1.0 - $fraction / 2 : $fraction / 2}]
            set key [format "%.6g %.6g" [expr {2.0 * $fraction / $period}] $duty]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                dict lappend activities $key [timer_pin $inst [[$iterm getMTerm] getName]]
                if {![$iterm isInputSignal] || ![clock_tree_cell $inst]} {
                    continue
                }
                dict set cells $inst $port
                set master [[$inst getMaster] getName]
                set below $fraction
                set below_inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                if {[string match *gcp_* $master]} {
                    set gate [gate_instance $inst]
                    if {![dict exists $gates $gate]} {
                        error "clock gate [$inst getName] has no measured duty ($gate)"
                    }
                    dict unset unmatched $gate
                    lassign [dict get $gates $gate] gate_fraction enable_duty enable_rate
                    set below [expr {$fraction * $gate_fraction}]
                    set enable_key [format "%.6g %.6g" [expr {$enable_rate * $fraction / $period}] $enable_duty]
                    dict lappend activities $enable_key [timer_pin $inst GATE]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $below $below_inverted]
                    }
                }
            }
        }
    }
    if {[dict size $unmatched]} {
        error "[dict size $unmatched] measured gates have no clock gate cell in the netlist: [lrange [dict keys $unmatched] 0 4]"
    }
    if {![dict size $cells]} {
        error "no buffer, inverter, delay cell or clock gate on clk or ring_clk"
    }

    # one command for each distinct activity
    set pins 0
    dict for {key found} $activities {
        lassign $key density duty
        set_power_activity -pins $found -density $density -duty $duty
        incr pins [llength $found]
    }
    puts "activity set on $pins clock network pins in [dict size $activities] classes"
    return $cells
}

# internal, switching and leakage power of the clock network in W, by cell type
proc clock_network_power {cells} {
    set scene [sta::cmd_scene]
    set types {}
    foreach inst [dict keys $cells] {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "" || $cell eq "NULL"} {
            error "the timer has no instance [$inst getName]"
        }
        set master [[$inst getMaster] getName]
        lassign [sta::instance_power $cell $scene] internal switching leakage
        if {![dict exists $types $master]} {
            dict set types $master {0 0.0 0.0 0.0}
        }
        lassign [dict get $types $master] count internal_sum switching_sum leakage_sum
        dict set types $master [list [incr count] [expr {$internal_sum + $internal}] \
            [expr {$switching_sum + $switching}] [expr {$leakage_sum + $leakage}]]
    }
    return $types
}

# prints the table in mW and returns the total
proc report_clock_power {types} {
    puts [format "%-24s %6s %10s %10s %10s %10s" "cell type" cells internal switching leakage total]
    set sums {0 0.0 0.0 0.0}
    foreach master [lsort -dictionary [dict keys $types]] {
        lassign [dict get $types $master] count internal switching leakage
        puts [format "%-24s %6d %10.3f %10.3f %10.4f %10.3f" $master $count \
            [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
            [expr {1e3 * ($internal + $switching + $leakage)}]]
        set sums [lmap sum $sums value [list $count $internal $switching $leakage] {expr {$sum + $value}}]
    }
    lassign $sums count internal switching leakage
    set total [expr {1e3 * ($internal + $switching + $leakage)}]
    puts [format "%-24s %6d %10.3f %10.3f %10.4f %10.3f" total $count \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $total]
    return $total
}
