# core reset synchronizer
# Global placement pulls it to rst_n on the east edge, about 1.4 mm from the clock leaf that it shares with core registers,
# which left its clock pins with a slow edge and the latest arrival of the core. It is moved to the middle of the registers,
# which also puts the root of the reset tree at the centre of its loads.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set cells {}
set group_x 0
set group_y 0
foreach inst [$block getInsts] {
    if {[string match {u_core_reset/*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr group_x $x
        incr group_y $y
        lappend cells $inst
    }
}
if {[llength $cells] < 2} {
    error "u_core_reset has [llength $cells] cells"
}
set shift_x [expr {$centre_x - $group_x / [llength $cells]}]
set shift_y [expr {$centre_y - $group_y / [llength $cells]}]
foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}
puts [format "core reset synchronizer moved to %.1f %.1f um" \
    [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]
