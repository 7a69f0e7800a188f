# Every buffer of the clock network is made an sg13g2_buf_16, as a tree built with no regard to power would be.
set block [ord::get_db_block]
set largest [[ord::get_db] findMaster sg13g2_buf_16]
set resized 0
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
            continue
        }
        if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
            $inst swapMaster $largest
            incr resized
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "resized $resized clock buffers to sg13g2_buf_16"
