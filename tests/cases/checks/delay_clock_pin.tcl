proc delay_clock_pin {pattern pin count} {
    set block [ord::get_db_block]
    set found [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set clock_pin [$inst findITerm $pin]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    for {set index 0} {$index < $count} {incr index} {
        set delay [odb::dbInst_create $block $master "late_clock_$index"]
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block "late_clock_net_$index"]
        [$delay findITerm X] connect $net
    }
    $clock_pin connect $net
    puts "$count delay cells in front of [$inst getName]/$pin"
}
