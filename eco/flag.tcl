source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FBRX_ROOT)/flow/eco_parasitics.tcl

set scan_register sg13g2_sdfrbpq_1
set repeater sg13g2_buf_4
set repeater_spacing 550.0
set diode_cell sg13g2_antennanp
set diode_length 250.0
set leaf_buffer sg13g2_buf_4
set leaf_reach 50.0
set leaf_fanout 8
set fanout_limit 8
set leaf_slew 0.100
set leaf_search 400.0
set leaf_distance 30.0

proc read_constraints {stem} {
    set ::clock_tree_built 1
    sta::clear_sta
    read_parasitics $stem
    read_sdc $::env(FBRX_SDC)
    read_parasitics $stem
}

proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        puts [format "$label $corner: setup WNS %.3f ns, hold WNS %.3f ns" \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts [format "$label electrical: %d slew and %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Names in the database escape their brackets.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# figures before, on the extraction of release 1.1
read_constraints flag_before
report_figures before

# The state before the patch tells what it touched: every cell of 1.1 keeps its place, and is locked while the patch
# is placed, repaired and routed. Cells and nets go by name, since the handle of a destroyed object is used again.
set placed {}
set held {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set held [$inst getName] [$inst getPlacementStatus]
}
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set before_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set before_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [pin_names $net]
}
global_route -start_incremental

# functional patch
# eco/cones.py writes the patch as the commands below, with the names of the patched synthesis.
set patch_cells {}
set patch_registers {}
set replaced {}
set reconnected {}

proc patch_net {spec} {
    lassign $spec kind name
    set net [$::block findNet [db_name $name]]
    if {$kind eq "old"} {
        if {$net eq "NULL"} {
            error "patch: net $name of release 1.1 not found"
        }
        return $net
    }
    if {$kind ne "new"} {
        error "patch: connection $spec is neither old nor new"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
    } elseif {[dict exists $::pins_before [$net getName]]} {
        error "patch: new net $name already exists in release 1.1"
    }
    return $net
}

proc eco_copy {name master pins} {
    set register [string match sg13g2_dfrbpq_* $master]
    if {$register} {
        set master $::scan_register
    }
    if {[$::block findInst [db_name $name]] ne "NULL"} {
        error "patch: cell $name already exists"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    foreach {pin spec} $pins {
        if {$register && $pin in {CLK RESET_B}} {
            continue
        }
        [$inst findITerm $pin] connect [patch_net $spec]
    }
    lappend ::patch_cells $inst
}

proc eco_reconnect {name pin spec} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "patch: register $name not found"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $spec]
    lappend ::reconnected $inst
}

proc eco_replaced {name} {
    lappend ::replaced [db_name $name]
}

proc eco_register {name clock_registers reset_registers} {
    lappend ::patch_registers [list [$::block findInst [db_name $name]] [lmap other $clock_registers { db_name $other }] \
        [lmap other $reset_registers { db_name $other }]]
}

source $::env(FBRX_PATCH)
puts "patch: [llength $patch_cells] cells copied, of which [llength $patch_registers] registers, [llength $reconnected] registers reconnected"

# Gates of 1.1 whose only reader was a changed register go.
set removed {}
set found 1
while {$found} {
    set found 0
    foreach name $replaced {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        dict unset held $name
        dict unset placed $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        set found 1
    }
}
puts "gates of release 1.1 removed: [llength $removed]"
foreach entry $removed {
    puts "removed: [lindex $entry 0] ([lindex $entry 1])"
}

# placement targets
# Each new cell goes to the mean of the cells of 1.1 that it connects to, and a register with none to its loads; a few
# rounds settle cells that connect only to other new cells.
set target {}
# A net of 1.1 pulls by its driver where the new cell reads it, and by its loads where the new cell drives it. New
# cells pull each other only inside one unit, so that the lanes' pulses stay at the lanes and the flag at the registers.
proc unit {inst} {
    return [lindex [split [$inst getName] /] 0]
}

proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set old [dict exists $::pins_before [$net getName]]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[dict exists $::placed [$cell getName]]} {
                if {!$old || [$iterm isOutputSignal] != [$other isOutputSignal]} {
                    lappend points [centre $cell]
                }
            } elseif {[dict exists $::target $cell] && [unit $cell] eq [unit $inst]} {
                lappend points [dict get $::target $cell]
            }
        }
    }
    return $points
}

for {set round 0} {$round < 8} {incr round} {
    foreach inst $patch_cells {
        set points [neighbours $inst]
        if {[llength $points]} {
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $patch_cells {
    if {![dict exists $target $inst]} {
        error "patch: [$inst getName] has no placed neighbour"
    }
}

# loads as the fanout limit counts them, antenna diodes aside
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# repeaters
# A new net whose cells lie far apart gets buffers at equal steps on the line from its driver to its load, so that no
# stretch is longer than repeater_spacing. These are the pulses of the lanes and the pilot estimator to the flag.
set repeaters {}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set cell [$load getInst]
        set to [expr {[dict exists $target $cell] ? [dict get $target $cell] : [centre $cell]}]
        lassign [dict get $target $inst] x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
        if {$count < 1} {
            continue
        }
        set source $net
        $load disconnect
        for {set step 1} {$step <= $count} {incr step} {
            set name "[$net getName]_repeater$step"
            set buffer [odb::dbInst_create $block [$db findMaster $repeater] $name]
            [$buffer findITerm A] connect $source
            set source [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $source
            set fraction [expr {double($step) / ($count + 1)}]
            dict set target $buffer [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
            lappend repeaters $buffer
        }
        $load connect $source
        puts [format "repeaters: %d on %s, %.0f um" $count [$net getName] $length]
    }
}
set patch_cells [concat $patch_cells $repeaters]

# diodes
# A gate at the end of a long new wire gets a diode beside it, since an antenna repair after routing needs a free site
# that the fill of 1.1 leaves nowhere.
set diodes {}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lassign [dict get $target $inst] x0 y0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            set to [expr {[dict exists $target $cell] ? [dict get $target $cell] : [centre $cell]}]
            if {abs([lindex $to 0] - $x0) + abs([lindex $to 1] - $y0) <= $diode_length} {
                continue
            }
            set diode [odb::dbInst_create $block [$db findMaster $diode_cell] "[$net getName]_diode[llength $diodes]"]
            [$diode findITerm A] connect $net
            dict set target $diode $to
            lappend diodes $diode
        }
    }
}
# The same holds where a new gate reads a net of 1.1 whose driver is far away, since that net is routed again too.
foreach inst $patch_cells {
    lassign [dict get $target $inst] x0 y0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $pins_before [$net getName]]} {
            continue
        }
        set source [driver $net]
        if {$source eq ""} {
            continue
        }
        lassign [centre [$source getInst]] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $diode_length} {
            continue
        }
        set diode [odb::dbInst_create $block [$db findMaster $diode_cell] "[$inst getName]_diode[llength $diodes]"]
        [$diode findITerm A] connect $net
        dict set target $diode [list $x0 $y0]
        lappend diodes $diode
    }
}
set patch_cells [concat $patch_cells $diodes]
puts "diodes: [llength $diodes] beside gates at the ends of wires over $diode_length um"

# clock leaves
# A new register takes the nearest leaf of its own clock or clock gate that has a load to spare under the fanout limit
# and no clock pin slower than leaf_slew in 1.1's extraction at the typical corner, which leaves room up to the aim of
# 135 ps. The register then moves to within leaf_distance of the leaf's buffer, which is inside leaf_reach; its data
# logic is short next to the cycle. Without such a leaf within leaf_search, a new leaf buffer hangs on the net in
# front of the nearest leaf, so that it sits at the same depth as its neighbours.
# The timer's pin properties give the worst corner, so the typical slew is read per scene.
proc typical_slew {pin} {
    array set keys {-corner typ}
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 6])}]
        }
    }
    return $worst
}

# register clock pins, as the timer names them
proc map_clock_pins {} {
    set ::clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set ::clock_pins [sta::sta_to_db_pin $pin] $pin
    }
}

proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[dict exists $::clock_pins $iterm]} {
            set worst [expr {max($worst, [typical_slew [dict get $::clock_pins $iterm]])}]
        }
    }
    return $worst
}


set leaf_buffers {}
map_clock_pins
foreach entry $patch_registers {
    lassign $entry register clock_registers reset_registers
    lassign [dict get $target $register] x y
    set leaves {}
    foreach name $clock_registers {
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            error "clock: register $name of 1.1 not found"
        }
        set net [[$other findITerm CLK] getNet]
        if {[dict exists $leaves $net]} {
            continue
        }
        set source [driver $net]
        lassign [centre [$source getInst]] bx by
        dict set leaves $net [list [expr {abs($bx - $x) + abs($by - $y)}] [llength [$net getITerms]] $source]
    }
    puts [format "clock: %s target %.1f %.1f, %d leaves of its clock" [$register getName] $x $y [dict size $leaves]]
    foreach {net figures} [lrange [lsort -stride 2 -index {1 0} -real $leaves] 0 9] {
        lassign $figures distance pins source
        set parent [[[$source getInst] findITerm A] getNet]
        puts [format "  leaf %s: %.0f um, %d loads, %.1f ps, parent %s with %d loads" [$net getName] $distance [expr {$pins - 1}] \
            [expr {1000 * [leaf_slew $net]}] [$parent getName] [expr {[llength [$parent getITerms]] - 1}]]
    }
    # Each picosecond of the leaf's slew counts as 2 um, so that a quick leaf a little further away wins.
    set chosen ""
    set best 1e9
    set cost 1e9
    dict for {net figures} $leaves {
        lassign $figures distance pins source
        # the driver's own pin counts among the net's pins
        if {$distance > $leaf_search || $pins - 1 >= $leaf_fanout} {
            continue
        }
        set slew [leaf_slew $net]
        if {$slew <= $leaf_slew && $distance + 2000 * $slew < $cost} {
            set chosen $net
            set best $distance
            set cost [expr {$distance + 2000 * $slew}]
        }
    }
    if {$chosen ne ""} {
        if {$best > $leaf_distance} {
            lassign [centre [[driver $chosen] getInst]] bx by
            set fraction [expr {$leaf_distance / $best}]
            set x [expr {$bx + ($x - $bx) * $fraction}]
            set y [expr {$by + ($y - $by) * $fraction}]
            dict set target $register [list $x $y]
        }
        puts [format "clock: %s on leaf %s, whose buffer was %.0f um from its target; now at %.1f %.1f" \
            [$register getName] [$chosen getName] $best $x $y]
    } else {
        set nearest ""
        set best 1e9
        dict for {net figures} $leaves {
            lassign $figures distance pins source
            set parent [[[$source getInst] findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $leaf_fanout} {
                continue
            }
            if {$distance < $best} {
                set nearest $source
                set best $distance
            }
        }
        if {$nearest eq ""} {
            error "clock: no leaf of [$register getName] has a parent with a load to spare"
        }
        set parent [[[$nearest getInst] findITerm A] getNet]
        set name "[[$nearest getInst] getName]_flag"
        set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] $name]
        [$buffer findITerm A] connect $parent
        set chosen [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $chosen
        $chosen setSigType CLOCK
        set rule [[$nearest getNet] getNonDefaultRule]
        if {$rule ne "NULL"} {
            $chosen setNonDefaultRule $rule
        }
        dict set target $buffer [list $x [expr {$y + 5.0}]]
        lappend leaf_buffers $buffer
        lappend patch_cells $buffer
        puts [format "clock: %s on new leaf %s under %s, whose buffer is %.0f um away" \
            [$register getName] $name [$parent getName] $best]
    }
    [$register findITerm CLK] connect $chosen

    # reset from the nearest register on the same reset whose reset net has a load to spare
    set nearest ""
    set best 1e9
    foreach name $reset_registers {
        set other [$block findInst $name]
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best && [loads [[$other findITerm RESET_B] getNet]] < $fanout_limit} {
            set nearest $other
            set best $distance
        }
    }
    [$register findITerm RESET_B] connect [[$nearest findITerm RESET_B] getNet]
}

# scan
# Each new register goes into the chain just ahead of the nearest scan register, taking over its scan input. A
# synchronizer stage is never the one chosen, so that no synchronizer gains a reader.
set scan_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_register && [dict exists $placed [$inst getName]] && ![string match *sync* [$inst getName]]} {
        set source [driver [[$inst findITerm SCD] getNet]]
        if {$source ne "" && [string match *sync* [[$source getInst] getName]]} {
            continue
        }
        lappend scan_registers $inst
    }
}
foreach entry $patch_registers {
    set register [lindex $entry 0]
    lassign [dict get $target $register] x y
    set nearest ""
    set best 1e9
    foreach other $scan_registers {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    set scan_input [$nearest findITerm SCD]
    set previous [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$register findITerm Q] getNet]
    [$register findITerm SCD] connect $previous

    # scan enable from the nearest scan register whose enable net has a load to spare
    set enable ""
    set closest 1e9
    foreach other $scan_registers {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $closest && [loads [[$other findITerm SCE] getNet]] < $fanout_limit} {
            set enable [[$other findITerm SCE] getNet]
            set closest $distance
        }
    }
    [$register findITerm SCE] connect $enable
    lappend reconnected $nearest
    puts [format "scan: %s ahead of %s, %.0f um away" [$register getName] [$nearest getName] $best]
}

# placement
# Every cell of 1.1 stays where it is, so each new cell takes the run of abutting fill cells nearest to its target that
# is wide enough, on the site grid of that row. The fill cells it covers go, and what they leave is filled again later.
set rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] [list [lindex $origin 0] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
dict for {y cells} $fill {
    dict set fill $y [lsort -integer -index 0 $cells]
}

proc free_place {x y width} {
    set best ""
    set cost 1e18
    set row_y [expr {int(round(double($y) / $::row_height)) * $::row_height}]
    for {set step 0} {$step <= 40} {incr step} {
        foreach candidate_y [lsort -unique [list [expr {$row_y - $step * $::row_height}] [expr {$row_y + $step * $::row_height}]]] {
            if {![dict exists $::fill $candidate_y] || abs($candidate_y - $y) >= $cost} {
                continue
            }
            lassign [dict get $::rows $candidate_y] row_x site orient
            set run_start ""
            set run_end ""
            foreach cell [dict get $::fill $candidate_y] {
                lassign $cell cell_x cell_width
                if {$run_end ne $cell_x} {
                    set run_start $cell_x
                }
                set run_end [expr {$cell_x + $cell_width}]
                if {$run_end - $run_start < $width} {
                    continue
                }
                set place_x [expr {min(max($x - $width / 2, $run_start), $run_end - $width)}]
                set place_x [expr {$row_x + (($place_x - $row_x + $site - 1) / $site) * $site}]
                if {$place_x + $width > $run_end} {
                    continue
                }
                set distance [expr {abs($place_x + $width / 2 - $x) + abs($candidate_y - $y)}]
                if {$distance < $cost} {
                    set cost $distance
                    set best [list $place_x $candidate_y $orient]
                }
            }
        }
        if {$best ne "" && $cost < ($step - 1) * $::row_height} {
            break
        }
    }
    return $best
}

# fill cells that a gap of this many sites takes, largest first
proc fill_count {sites} {
    set count 0
    foreach size {8 4 2 1} {
        incr count [expr {$sites / $size}]
        set sites [expr {$sites % $size}]
    }
    return $count
}

set fill_removed {}
set fill_planned 0
foreach inst $patch_cells {
    lassign [dict get $target $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set place [free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu - $height / 2)}] $width]
    if {$place eq ""} {
        error "placement: no free sites for [$inst getName] near its target"
    }
    lassign $place place_x place_y orient
    set kept {}
    set site [lindex [dict get $rows $place_y] 1]
    foreach cell [dict get $fill $place_y] {
        lassign $cell cell_x cell_width fill_inst
        if {$cell_x < $place_x + $width && $cell_x + $cell_width > $place_x} {
            incr fill_planned [fill_count [expr {max(0, $place_x - $cell_x) / $site}]]
            incr fill_planned [fill_count [expr {max(0, $cell_x + $cell_width - $place_x - $width) / $site}]]
            lappend fill_removed [list [$fill_inst getName] [[$fill_inst getMaster] getName]]
            dict unset placed [$fill_inst getName]
            dict unset held [$fill_inst getName]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $cell
        }
    }
    dict set fill $place_y $kept
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
}
puts [format "patch before placement: %d cells: %d copied, %d repeaters, %d clock leaf buffers, %d diodes" [llength $patch_cells] \
    [expr {[llength $patch_cells] - [llength $repeaters] - [llength $leaf_buffers] - [llength $diodes]}] [llength $repeaters] \
    [llength $leaf_buffers] [llength $diodes]]
puts "fill cells removed under them: [llength $fill_removed], fill cells to add beside them: $fill_planned"
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus LOCKED
}
global_connect
check_placement -verbose
foreach inst $patch_cells {
    lassign [dict get $target $inst] x y
    lassign [centre $inst] px py
    puts [format "placed: %s (%s) at %.1f %.1f, %.1f um from its target" [$inst getName] [[$inst getMaster] getName] $px $py \
        [expr {abs($px - $x) + abs($py - $y)}]]
}

# wires to redo: nets whose pins changed, and nets of new cells
set changed {}
foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [pin_names $net]} {
        dict set changed $net 1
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
global_route -end_incremental

# detailed routing
# As in the ECO of 1.1, untouched nets with a non-default rule lose the rule while the router runs, so that it does not
# rip up their wires for a spacing that the kit's rules do not ask for, and get it back afterwards.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $changed $net]} {
        lappend rule_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/flag_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
# A diode needs a free site next to its pin, so all fill goes while antennas are repaired, and the placer reads the
# rows again before the repair. Every cell of 1.1 stays locked, and the fill placed again at the end takes the same
# names and cells wherever its gap is unchanged.
write_db $::env(RESULTS_DIR)/6_flag_routed.odb
for {set round 1} {$round <= 3 && [check_antennas -verbose]} {incr round} {
    remove_fillers
    detailed_placement
    repair_antennas
    check_placement
    global_connect
    detailed_route {*}$route_arguments
}
foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/flag_antennas.log

# fill where the new cells left room
filler_placement $::env(FILL_CELLS)
dict for {name status} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_placement
global_connect

# what changed
# A fill cell of 1.1 counts as removed unless one of the same name, cell and place stands after the patch.
set added 0
set fill_added 0
set moved 0
set fill_removed {}
set now {}
foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
dict for {name figures} $before_fill {
    if {![dict exists $now $name] || [dict get $now $name] ne $figures} {
        lappend fill_removed [list $name [lindex $figures 0]]
    }
}
dict for {name figures} $now {
    if {[dict exists $before_fill $name] && [dict get $before_fill $name] eq $figures} {
        continue
    }
    if {![dict exists $placed $name] || [dict exists $before_fill $name]} {
        incr added
        if {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"} {
            incr fill_added
        }
    } elseif {[dict get $placed $name] ne $figures} {
        incr moved
        puts "moved or resized: $name"
    }
}
puts "cells added: $added, of which fill $fill_added; fill removed: [llength $fill_removed]; gates removed: [llength $removed]; cells moved: $moved"
foreach entry $fill_removed {
    puts "fill removed: [lindex $entry 0] ([lindex $entry 1])"
}
if {$moved} {
    error "the patch moved $moved cells of release 1.1"
}
set over 0
foreach net [dict keys $changed] {
    if {[$net getSigType] ni {POWER GROUND} && [loads $net] > $fanout_limit} {
        puts "fanout: [$net getName] has [loads $net] loads"
        incr over
    }
}
if {$over} {
    error "the patch takes $over nets over the fanout limit of $fanout_limit"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../eco/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# figures after
extract_corners flag_after
read_parasitics flag_after
report_figures after
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
map_clock_pins
foreach entry $patch_registers {
    set register [lindex $entry 0]
    set net [[$register findITerm CLK] getNet]
    puts [format "clock pin slew, typical: %s %.1f ps (leaf %s, %d pins)" [$register getName] \
        [expr {1000 * [leaf_slew $net]}] [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
