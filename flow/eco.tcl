source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set hold_target 0.03
set port_buffer sg13g2_buf_1
set limit_buffer sg13g2_buf_4
set hold_delay sg13g2_dlygate4sd3_1
set clock_group_buffer sg13g2_buf_8
set setup_target 0.03
set setup_slew 0.3

source [file dirname [info script]]/eco_parasitics.tcl

# Port budgets count from the mean clock arrival, so the SDC is read after the parasitics and they are read again
# after it. With FBRX_SCAN_FREE set, scan_en and test_mode are free and the shift paths are repaired too.
# The parasitics of the routed database come from flow/eco_extract.tcl, run in a session of its own.
proc read_constraints {stem} {
    set ::clock_tree_built 1
    sta::clear_sta
    read_parasitics $stem
    read_sdc $::env(FBRX_SDC)
    read_parasitics $stem
}

# A port's net may meet only buffers, inverters and antenna diodes.
proc unbuffered_ports {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set cell [sta::find_liberty_cell [$master getName]]
            if {$cell eq "NULL" || (![$cell is_buffer] && ![$cell is_inverter])} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# The timer keeps no list of the pins over their slew or capacitance limits, so its report is read back.
proc over_limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

proc standard_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        puts [format "$label $corner: setup WNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts [format "$label electrical: %d slew and %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts "$label: [llength [unbuffered_ports]] ports without a buffer, [standard_cells] standard cells"
    report_check_types -max_slew -max_capacitance -violators
}

# figures before
read_constraints eco_before
report_figures before
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end

# The placement before the edits tells which cells and nets they touch.
set cells_before [standard_cells]
set placed {}
foreach inst [$block getInsts] {
    dict set placed $inst [list [$inst getMaster] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before $net [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
# The resizer legalizes each inserted buffer, and the placer's grid exists only once it has run.
check_placement

# setup
# The flow repairs setup on estimated wires, which on route-5 read 0.45 ns better than the extraction on a few clock gate
# enables in the intake, behind weak cells with slow edges. Timed on the extraction read above, each cell on a path
# under the target whose output edge is slower than setup_slew goes one drive strength up, where the library has one,
# and the paths are timed again. Registers, latches, clock gates and delay cells keep their size. Sizing leaves every
# net as it is, so the extracted wires still hold for the next round.
proc next_drive {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function drive]
            || [regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap|tie)} $master]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        set name ${function}_$larger
        if {$larger <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} {
            continue
        }
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return ""
            }
        }
        return $name
    }
    return ""
}

set count 0
for {set round 1} {$round <= 6} {incr round} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $sized $inst] || [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] <= $setup_slew} {
                continue
            }
            set larger [next_drive [[$inst getMaster] getName]]
            if {$larger ne ""} {
                dict set sized $inst $larger
            }
        }
    }
    if {![dict size $sized]} {
        break
    }
    dict for {inst larger} $sized {
        replace_cell [$inst getName] $larger
        incr count
    }
    puts [format "setup round %d: %d cells sized up, slow setup WNS %.3f ns" $round [dict size $sized] [worst_slack -max -corner slow]]
}
puts "cells on setup paths sized up: $count"

# port buffers
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set count 0
foreach port [unbuffered_ports] {
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$port getIoType] eq "INPUT"} {
        set where [list -net [[$port getNet] getName]]
    } else {
        set where [list -load_pins [get_ports [$port getName]]]
    }
    insert_buffer -buffer_cell $port_buffer {*}$where -location [list $x $y] -buffer_name eco_port -net_name eco_port_net
    incr count
}
puts "port buffers: $count inserted"

# slew and capacitance
# The margins cover the nets that the resizer can only estimate until they are routed.
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

# The resizer judges a net by its Steiner tree, which is shorter than a routed SRAM data net, so some pins stay over
# their limits. Each gets a buffer next to it, so that the long wire hangs on a standard cell.
set count 0
foreach name [over_limit_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "$name is over its limit and has no cell pin to buffer"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
        set where [list -net [get_full_name [get_nets -of_objects $pin]]]
    } else {
        set where [list -load_pins $pin]
    }
    insert_buffer -buffer_cell $limit_buffer {*}$where -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_limit -net_name eco_limit_net
    incr count
}
puts "pins over their limits: $count buffers inserted"

# clock pin edges
# Sign-off holds register clock pins to 150 ps at the typical corner. A padding buffer of flow/clock_targets.tcl in
# front of a group of ungated registers spread over a leaf gave 188 ps on route-4 with six of them, so a padding
# buffer with more than four register clock pins is sized up.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set count 0
foreach inst [$block getInsts] {
    if {![string match clk_delay_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_group_buffer} {
        continue
    }
    set registers 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[dict exists $register_clock_pins $iterm]} {
            incr registers
        }
    }
    if {$registers > 4} {
        replace_cell [$inst getName] $clock_group_buffer
        incr count
    }
}
puts "clock padding buffers before more than four registers: $count sized up"

# hold
repair_timing -hold -hold_margin $hold_target -verbose

# Hold repair can leave a few endpoints. Each gets a delay cell in front of its pin, unless setup has no room for it.
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 1.0} {
        puts "hold at [get_full_name $pin]: no setup margin for a delay cell"
        continue
    }
    insert_buffer -buffer_cell $hold_delay -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr count
}
puts "endpoints left by hold repair: $count delay cells inserted"

# Only new and resized cells move, to legal sites next to where they were put.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] && [lindex [dict get $placed $inst] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires to redo
# A net is routed again when its pins changed, or when a cell on it was added, resized or moved.
set changed {}
foreach net [$block getNets] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
        dict set changed $net 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] && [dict get $placed $inst] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set changed [$iterm getNet] 1
        }
    }
}
set count 0
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
    }
}
puts "[dict size $changed] nets changed, $count wires removed"
global_connect
global_route -end_incremental

# detailed routing
# The router flags several hundred places where untouched clock wires miss the spacing of their non-default rule, which
# the kit's rules and sign-off do not ask for, and rips those wires up and routes them again. On route-4 that left
# clknet_trunk, between the trunk and the H-tree, open. Untouched nets with a non-default rule therefore lose the rule
# while the router runs and get it back afterwards. Their wires keep their width, which each segment carries.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $changed $net]} {
        lappend rule_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "nets whose non-default rule is set aside while routing: [expr {[llength $rule_nets] / 2}]"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[dict size $changed]} {
    detailed_route {*}$route_arguments
}

# New wires can break an antenna rule, and each repair needs another routing pass.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5
    check_placement
    global_connect
    detailed_route {*}$route_arguments
}
foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures after
# The SDC's port delays follow the built tree by their reference pins, and the signoff helper refuses to set them twice
# in one session, so only the parasitics are read again.
extract_corners eco_after
read_parasitics eco_after
report_figures after
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
puts "cells added: [expr {[standard_cells] - $cells_before}]"
