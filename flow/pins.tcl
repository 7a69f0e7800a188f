proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc macro_box {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            return [$inst getBBox]
        }
    }
    error "no instance of $master"
}

proc banks_box {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
            lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
        }
    }
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set halo $::env(FBRX_MACRO_HALO)
set pilot [macro_box RM_IHPSG13_1P_1024x32_c2_bm_bist]
set taps [macro_box RM_IHPSG13_1P_512x32_c2_bm_bist]
lassign [banks_box] banks_west banks_east banks_top

# samples on the north edge, between the pilot memory and the coefficient memories
set from [expr {[$pilot xMax] / $dbu + $halo}]
set to [expr {[$taps xMin] / $dbu - $halo}]
set_io_pin_constraint -region top:$from-$to -pin_names [ports_matching $::env(FBRX_PINS_NORTH)]

# results on the south edge, under the control region
set from [expr {[$core xMin] / $dbu}]
set to [expr {$banks_west / $dbu - $halo}]
set_io_pin_constraint -region bottom:$from-$to -pin_names [ports_matching $::env(FBRX_PINS_SOUTH)]

# ring on the west edge, below the pilot memory
set from [expr {[$core yMin] / $dbu}]
set to [expr {[$pilot yMin] / $dbu - $halo}]
set_io_pin_constraint -region left:$from-$to -pin_names [ports_matching $::env(FBRX_PINS_WEST)]

# clock and test on the east edge, above the banks
set from [expr {$banks_top / $dbu + $halo}]
set to [expr {[$core yMax] / $dbu}]
set_io_pin_constraint -region right:$from-$to -pin_names [ports_matching $::env(FBRX_PINS_EAST)]

place_pins -hor_layers Metal3 -ver_layers Metal2
