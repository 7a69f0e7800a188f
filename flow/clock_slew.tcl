source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set slew_aim 0.145

source [file dirname [info script]]/eco_parasitics.tcl

# Sign-off holds register clock pins to 150 ps at the typical corner, and the flow's clock targets judge leaves on
# estimated wires only. This stage runs on the ECO's result with the typical corner alone, so that a pin's slew is that
# corner's, on the extraction that flow/clock_slew_extract.tcl made in a session of its own.
proc read_constraints {stem} {
    set ::clock_tree_built 1
    sta::clear_sta
    read_parasitics $stem
    read_sdc $::env(FBRX_SDC)
    read_parasitics $stem
}

proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::slew_aim} {
            lappend pins $pin
        }
    }
    return $pins
}

# next larger buffer of the same function that the flow may use
proc larger_buffer {master} {
    set name [$master getName]
    if {![regexp {^(sg13g2_buf_)([0-9]+)$} $name -> stem drive]} {
        return ""
    }
    foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster $stem$size] ne "NULL"} {
            return $stem$size
        }
    }
    return ""
}

read_constraints slew_before
set slow [slow_clock_pins]
foreach pin $slow {
    puts [format "before: %s %.1f ps" [get_full_name $pin] [expr {[get_property $pin slew_max] * 1000}]]
}
puts "clock pins over [expr {$slew_aim * 1000}] ps: [llength $slow]"
if {![llength $slow]} {
    exit
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed $inst [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
check_placement

# leaf drivers
set drivers {}
foreach pin $slow {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [$iterm getInst] 1
        }
    }
}
set count 0
foreach inst [dict keys $drivers] {
    set larger [larger_buffer [$inst getMaster]]
    if {$larger eq ""} {
        puts "leaf driver [$inst getName] ([[$inst getMaster] getName]): no larger buffer"
        continue
    }
    puts "leaf driver [$inst getName]: [[$inst getMaster] getName] to $larger"
    replace_cell [$inst getName] $larger
    incr count
}
puts "leaf drivers sized up: $count"

# Only the resized cells move, to legal sites next to where they were.
set locked {}
foreach inst [$block getInsts] {
    if {[lindex [dict get $placed $inst] 0] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a resized or moved cell
set changed {}
foreach inst [$block getInsts] {
    if {[dict get $placed $inst] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set changed [$iterm getNet] 1
        }
    }
}
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $changed] nets routed again"
global_connect
global_route -end_incremental

# Untouched nets lose their non-default rule while the router runs, as in flow/eco.tcl, so that it leaves their wires.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $changed $net]} {
        lappend rule_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/slew_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5
    check_placement
    global_connect
    detailed_route {*}$route_arguments
}
foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/slew_antennas.log

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# figures after, on a new extraction of the written database
extract_corners slew_after
read_parasitics slew_after
foreach pin $slow {
    puts [format "after: %s %.1f ps" [get_full_name $pin] [expr {[get_property $pin slew_max] * 1000}]]
}
puts "clock pins over [expr {$slew_aim * 1000}] ps after: [llength [slow_clock_pins]]"
