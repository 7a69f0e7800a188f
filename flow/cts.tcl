# The Liberty fanout limit of 8 holds on clock nets too. The trunk and the H-tree keep it by construction, and the tree
# builder is asked for clusters of eight, but it has left subtree roots with 16 or 32 loads. Such a buffer gets copies at
# its own place, and its loads are shared out among them in groups of at most eight by position.
# Copies and their nets get names of their own, because a net named like an instance breaks the Verilog and SPEF views.
set ::clock_copies 0

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match {clkbuf_*} [$inst getName]] && ![string match {delaybuf_*} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
        lassign [$inst getLocation] x y
        for {set group 1} {$group < $groups} {incr group} {
            set index [incr ::clock_copies]
            set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_copy_$index"]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            set copy_net [odb::dbNet_create $block "clknet_copy_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm X] connect $copy_net
            foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr split
        }
    }
    return $split
}

# clock fanout
# A copy adds a load to the net above it, so the split runs until nothing is left over the limit.
while {[set copies [split_clock_fanout 8]]} {
    puts "clock fanout: $copies buffer copies"
}
puts "clock fanout: $::clock_copies buffer copies in all"

# Port budgets count from the mean arrival of the built tree, so the constraints are read again from scratch before repair.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FBRX_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_targets.tcl
global_connect
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 3

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# delay cells and buffers get their supply pins
global_connect
