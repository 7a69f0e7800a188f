# Every clock gate of the lanes is bypassed, so the lanes' registers take the free-running clock.
set block [ord::get_db_block]
set bypassed 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || ![string match *u_lane/* [$gate getName]]} {
        continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $clock_net
        }
    }
    incr bypassed
}
puts "bypassed $bypassed clock gates of the lanes"
