proc clock_domain {port} {
    set flops {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[string match sg13g2_sdf* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $flops
}

# A flop whose output feeds only the D pin of one other flop, such as a synchronizer stage, is kept next to that flop in the chain.
proc successor {inst members} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || $next eq $inst || ![dict exists $members $next]} {
        return ""
    }
    return $next
}

proc units {flops} {
    set members {}
    foreach inst $flops {
        dict set members $inst 1
    }
    set next {}
    set followers {}
    foreach inst $flops {
        set following [successor $inst $members]
        if {$following ne ""} {
            dict set next $inst $following
            dict set followers $following 1
        }
    }
    set heads {}
    foreach inst $flops {
        if {![dict exists $followers $inst]} {
            lappend heads $inst
        }
    }
    set units {}
    set taken {}
    foreach start [concat $heads $flops] {
        set unit {}
        for {set inst $start} {$inst ne "" && ![dict exists $taken $inst]} {} {
            dict set taken $inst 1
            lappend unit $inst
            set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
        }
        if {[llength $unit]} {
            lassign [[lindex $unit 0] getLocation] x y
            lappend units [list $x $y $unit]
        }
    }
    return $units
}

# Each chain takes a band of about equal flop count. The band is walked in strips from the east end to the west and back, so the chain starts and ends near the scan ports.
proc order_chains {units count strip_height} {
    set units [lsort -integer -decreasing -index 1 $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set bands [lrepeat $count {}]
    set done 0
    foreach unit $units {
        set band [expr {min($count - 1, $done * $count / $total)}]
        lset bands $band [concat [lindex $bands $band] [list $unit]]
        incr done [llength [lindex $unit 2]]
    }
    set chains {}
    foreach members $bands {
        set top [lindex $members 0 1]
        set height [expr {$top - [lindex $members end 1] + 1}]
        set strips [expr {max(2, 2 * round($height / (2.0 * $strip_height)))}]
        set strip_members [lrepeat $strips {}]
        foreach unit $members {
            set strip [expr {min($strips - 1, ($top - [lindex $unit 1]) * $strips / $height)}]
            lset strip_members $strip [concat [lindex $strip_members $strip] [list $unit]]
        }
        set ordered {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
            foreach unit [lsort -integer $direction -index 0 [lindex $strip_members $strip]] {
                lappend ordered {*}[lindex $unit 2]
            }
        }
        lappend chains $ordered
    }
    return $chains
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            [$inst findITerm Q] connect $source
        }
    }

    # the tie that held the scan output low goes with its net
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    foreach iterm [$tie_net getITerms] {
        if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    puts "scan chain $index: [llength $chain] flops"
}

# seven chains in the core domain and one in the ring domain
set strip_height [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
set chains [concat [order_chains [units [clock_domain clk]] 7 $strip_height] \
    [order_chains [units [clock_domain ring_clk]] 1 $strip_height]]
for {set index 0} {$index < [llength $chains]} {incr index} {
    stitch [lindex $chains $index] $index
}
