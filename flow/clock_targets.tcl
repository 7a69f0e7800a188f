# one insertion delay for every branch of a clock
# The tree builder balances each local tree on its own, so a clock gate with a few registers near it reaches them
# several buffer delays before a gate whose registers span a lane. Delay cells and buffers in front of each early clock
# gate, and in front of each early group of registers without a gate, bring every branch to the latest one.
set ::clock_padding 0

source [file dirname [info script]]/clock_arrival.tcl

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# the clock gate above a register, or "" for a register without one
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return $inst
        }
        if {[string match clk_tap_* [$inst getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Branches are the clock gates and, for registers without a gate, each group of them on one leaf net. A branch is
# {latest arrival, pins to delay, kind}, and a group keeps the name of its first register through the rounds.
proc branches {clock} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set branches {}
    set clock_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] 1
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            error "clock targets: [get_full_name $pin] has no arrival of $clock"
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set gate [gate_above $iterm]
        if {$gate ne ""} {
            set key [$gate getName]
            set pins [list [$gate getName]/CLK]
            set kind gate
        } else {
            set pins {}
            foreach load [[$iterm getNet] getITerms] {
                if {[dict exists $clock_pins $load]} {
                    lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
            set pins [lsort $pins]
            set key [lindex $pins 0]
            set kind group
        }
        if {![dict exists $branches $key] || [lindex [dict get $branches $key] 0] < $arrival} {
            dict set branches $key [list $arrival $pins $kind]
        }
    }
    return $branches
}

# A buffer in front of a group of registers drives them all over a leaf. On route-4 an sg13g2_buf_2 before six
# registers gave 188 ps edges at the typical corner against sign-off's 150 ps, so a group of more than two registers
# gets sg13g2_buf_4 and one of more than four sg13g2_buf_8. A clock gate has one clock pin and keeps the cell asked for.
proc branch_master {master names} {
    if {$master ne "sg13g2_buf_2" || [llength $names] <= 2} {
        return $master
    }
    return [expr {[llength $names] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
}

# The target is the latest branch before padding. A branch first gets one cell if it is early by more than the longest
# delay that the cell can have, and later rounds count in the delay that the branch gained from it. What is left below
# that delay is taken up by the next, shorter cell. A cell before a group of registers drives more than one before a
# clock gate, so each kind has its own longest delay, and delay cells, slow and uncertain with such loads, go only in
# front of clock gates. A step is never taken as less than the cell's least delay, and at most four cells go into a
# branch in one round, in case its step was misread.
proc pad_branches {clock master tolerance gate_step group_step least_step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set steps {}
    set added {}
    for {set round 1} {$round <= 12} {incr round} {
        set branches [branches $clock]
        set order [lsort -real -index 1 [lmap {key branch} $branches { list $key [lindex $branch 0] }]]
        if {$round == 1} {
            set target [lindex $order end 1]
        }

        # delay gained by one cell, for each branch padded in the round before
        dict for {key record} $added {
            lassign $record before count
            dict set steps $key [expr {max($least_step, ([lindex [dict get $branches $key] 0] - $before) / $count)}]
        }

        set added {}
        dict for {key branch} $branches {
            lassign $branch arrival pins kind
            set early [expr {$target - $arrival}]
            set first_step [expr {$kind eq "gate" ? $gate_step : $group_step}]
            if {$first_step eq "" || $early <= $tolerance} {
                continue
            }
            if {[dict exists $steps $key]} {
                # A cell goes in only where the branch is early by more than its measured step.
                set count [expr {min(4, int(floor($early / [dict get $steps $key])))}]
            } else {
                set count [expr {$early > $first_step ? 1 : 0}]
            }
            if {$count > 0} {
                dict set added $key [list $arrival $count $pins]
            }
        }
        puts [format "clock targets: %s, %s, round %d, %d branches from %.3f ns (%s) to %.3f ns (%s) against %.3f ns, %d padded" \
            $clock $master $round [dict size $branches] [lindex $order 0 1] [lindex $order 0 0] [lindex $order end 1] \
            [lindex $order end 0] $target [dict size $added]]
        if {![dict size $added]} {
            break
        }

        dict for {key record} $added {
            lassign $record arrival count names
            set x 0
            set y 0
            foreach name $names {
                lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set x [expr {$x / [llength $names]}]
            set y [expr {$y / [llength $names]}]
            set cell_master [branch_master $master $names]
            for {set cell 0} {$cell < $count} {incr cell} {
                # one name at a time, since a list of names with escaped brackets matches nothing
                set pins [lmap name $names { get_pins -quiet $name }]
                if {"" in $pins} {
                    error "clock targets: no timing pins for $names"
                }
                set index [incr ::clock_padding]
                insert_buffer -buffer_cell $cell_master -load_pins $pins \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clk_delay_$index -net_name clknet_delay_$index
            }
        }
    }
}

# delay cells for the bulk, buffers for the rest
foreach clock {clk ring_clk} {
    pad_branches $clock sg13g2_dlygate4sd3_1 0.7 0.8 "" 0.4
    pad_branches $clock sg13g2_dlygate4sd1_1 0.25 0.3 "" 0.15
    pad_branches $clock sg13g2_buf_2 0.06 0.12 0.3 0.07
}
puts "clock targets: $::clock_padding cells in front of early branches"
