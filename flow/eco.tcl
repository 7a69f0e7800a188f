source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set hold_target 0.03
set port_buffer sg13g2_buf_1
set limit_buffer sg13g2_buf_4
set hold_delay sg13g2_dlygate4sd3_1
set clock_group_buffer sg13g2_buf_8

# The kit's extraction rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, and counts 20 ohm a cut on Via1 to Via4, so the session extracts the same way.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
define_process_corner -ext_model_index 0 X

# Extraction rebuilds every wire and drops the router's patches and rule marks on the way. Each wire is kept as the
# net's global wire meanwhile and copied back afterwards.
proc read_parasitics {stem} {
    set block [ord::get_db_block]
    set routed {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            [odb::dbWire_create $net 1] append [$net getWire]
            lappend routed $net
        }
    }
    set held {}
    foreach {layer ohms} $::cut_ohms {
        set cut [[ord::get_db_tech] findLayer $layer]
        dict set held $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$stem.spef
    write_spef $spef
    dict for {layer ohms} $held {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    foreach net $routed {
        set kept [$net getGlobalWire]
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $kept
        odb::dbWire_destroy $kept
    }

    set file [open $spef]
    set text [read $file]
    close $file
    foreach corner $::env(CORNERS) {
        set file [open $::env(OBJECTS_DIR)/${stem}_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $file
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
    }
}

# Port budgets count from the mean clock arrival, so the SDC is read after the parasitics and they are read again
# after it. With FBRX_SCAN_FREE set, scan_en and test_mode are free and the shift paths are repaired too.
proc read_constraints {stem} {
    set ::clock_tree_built 1
    sta::clear_sta
    read_parasitics $stem
    read_sdc $::env(FBRX_SDC)
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
    }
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
# The router first flags about 600 places where untouched clock wires miss their non-default spacing, which it and
# sign-off passed before, and clears them in its fourth pass. Each antenna round costs the same again.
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
read_parasitics eco_after
report_figures after
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
puts "cells added: [expr {[standard_cells] - $cells_before}]"
