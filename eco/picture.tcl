read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width 1200

# The image covers the die exactly, so that the cells of the patch can be marked over it by their place.
file mkdir $::env(WORK_HOME)/pictures
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $width $::env(WORK_HOME)/pictures/fbrx_flag_plain.png

set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
set file [open $::env(WORK_HOME)/pictures/fbrx_flag_cells.txt w]
foreach inst [$block getInsts] {
    if {[regexp {flag|saturat} [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {round((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
        set y [expr {$height - round((([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * $scale)}]
        puts $file "$x $y"
    }
}
close $file
