source [file dirname [info script]]/stage.tcl

set target 53.0
set tolerance 1.0
set aspect 4.0
set aspect_tolerance 0.02
set failures 0
set stage [database_stage [setting CHECK_DB]]

proc cannot_run {message} {
    global target stage
    puts "utilization: $message"
    puts "CHECK utilization error $target FAIL $stage"
    exit 1
}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

foreach name {CHECK_DB CHECK_SYNTH_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        cannot_run "$name must name an existing database"
    }
}
foreach name {CHECK_DIE_AREA CHECK_CORE_AREA} {
    if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
        cannot_run "$name must hold the four coordinates of the flow setting"
    }
}

# die and core against the flow settings
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $block $value}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $block $value}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[lindex $die_box 2] - [lindex $die_box 0]}] \
    [expr {[lindex $die_box 3] - [lindex $die_box 1]}] [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
    [expr {[lindex $core_box 3] - [lindex $core_box 1]}]]

foreach value $die_box setting $::env(CHECK_DIE_AREA) {
    if {abs($value - $setting) > 0.005} {
        fail "the die is $die_box, not the setting $::env(CHECK_DIE_AREA)"
        break
    }
}

# The floorplan snaps the core inwards to the row and site grid.
set row [lindex [$block getRows] 0]
set site_width [microns $block [[$row getSite] getWidth]]
set row_height [microns $block [[$row getSite] getHeight]]
foreach value $core_box setting $::env(CHECK_CORE_AREA) step [list $site_width $row_height $site_width $row_height] sign {1 1 -1 -1} {
    set inward [expr {$sign * ($value - $setting)}]
    if {$inward < -0.005 || $inward >= $step} {
        fail "the core is $core_box, not the setting $::env(CHECK_CORE_AREA) snapped to the rows"
        break
    }
}

set ratio [expr {([lindex $die_box 2] - [lindex $die_box 0]) / ([lindex $die_box 3] - [lindex $die_box 1])}]
puts [format "outline %.3f times wider than high" $ratio]
if {abs($ratio / $aspect - 1.0) > $aspect_tolerance} {
    fail [format "the outline is %.3f times wider than high, not %.1f within %.0f%%" $ratio $aspect [expr {100 * $aspect_tolerance}]]
}

# synthesized cells and macros over the core, before scan and repair
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(CHECK_SYNTH_DB)
set synthesized_block [[$synthesized getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synthesized_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $synthesized_block [$master getWidth]] * [microns $synthesized_block [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, starting utilization %.2f%%" \
    $cell_area $macro_area $core_area $utilization]
if {abs($utilization - $target) > $tolerance} {
    fail [format "starting utilization %.2f%% is outside %.1f%% +- %.1f" $utilization $target $tolerance]
}

puts [format "CHECK utilization %.2f %.1f %s %s" $utilization $target [expr {$failures ? "FAIL" : "PASS"}] $stage]
exit [expr {$failures > 0}]
