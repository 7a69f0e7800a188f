proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place {inst x y orient} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %s (%s) %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(FBRX_MACRO_HALO) * [$block getDbUnitsPerMicron])}]

# banks along the south edge against the east end, pins facing north, leaving the control region at the west end
set banks [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set lane_pitch [expr {[[[lindex $banks 0] getMaster] getWidth] + 2 * $halo}]
set lane_array_x [expr {[$core xMax] - [llength $banks] * $lane_pitch + 2 * $halo}]
foreach bank $banks {
    place $bank [expr {$lane_array_x + [lsearch $banks $bank] * $lane_pitch}] [$core yMin] MX
}

# coefficient memories on the north edge over the middle of the lane array, pins facing south
set taps [lindex [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
set twiddles [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set lane_array_middle [expr {($lane_array_x + [$core xMax]) / 2}]
place $taps [expr {$lane_array_middle - $halo - [[$taps getMaster] getWidth]}] \
    [expr {[$core yMax] - [[$taps getMaster] getHeight]}] R0
place $twiddles [expr {$lane_array_middle + $halo}] \
    [expr {[$core yMax] - [[$twiddles getMaster] getHeight]}] R0

# pilot memory in the north-west corner, above the control region
set pilot [lindex [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist] 0]
place $pilot [$core xMin] [expr {[$core yMax] - [[$pilot getMaster] getHeight]}] R0
