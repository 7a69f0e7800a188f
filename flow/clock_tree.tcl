# clk distribution: trunk, H-tree and taps
# clk enters at the east edge, and its registers span the whole length of the core. A trunk carries it to the middle of the
# registers, and an H-tree of equal branches feeds taps at fixed points along them. The tree builder then makes only the
# local trees under each tap and under each clock gate, and flow/clock_targets.tcl brings every branch to one insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
# Repeaters on the trunk are 800 um apart, the spacing that the plan derives from the slow-corner RC of the wide Metal4
# and Metal5 wires and their via stacks. A branching point of the H-tree drives two wires, so each branch gets half.
set ::repeater_distance [expr {800 * $dbu}]
set tap_count 8
set ::clock_tree_cells 0

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::clock_buffer $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clknet_[string range $name 4 end]]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    incr ::clock_tree_cells
    return $output
}

# a wire from one point to another, with repeaters at most repeater_distance apart, ending in a buffer at the far point
proc clock_wire {name input x0 y0 x1 y1 {distance ""}} {
    if {$distance eq ""} {
        set distance $::repeater_distance
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil(double($length) / $distance)))}]
    set net $input
    for {set segment 1} {$segment <= $segments} {incr segment} {
        set along [expr {double($length) * $segment / $segments}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {round($x0 + ($x1 > $x0 ? $along : -$along))}]
            set y $y0
        } else {
            set x $x1
            set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0)))}]
        }
        set suffix [expr {$segment == $segments ? "" : "_$segment"}]
        set net [clock_buffer $name$suffix $x $y $net]
    }
    return $net
}

# one H-tree node for the taps from first to last; returns the nets of the taps
proc htree {name input x y first last} {
    if {$first == $last} {
        return [list $input]
    }
    set middle [expr {($first + $last) / 2}]
    set taps {}
    foreach {low high side} [list $first $middle a [expr {$middle + 1}] $last b] {
        set child_x [expr {round(($::tap_x($low) + $::tap_x($high)) / 2.0)}]
        set child_name [expr {$low == $high ? "clk_tap_$low" : "${name}$side"}]
        set child [clock_wire $child_name $input $x $y $child_x $y [expr {$::repeater_distance / 2}]]
        lappend taps {*}[htree $child_name $child $child_x $y $low $high]
    }
    return $taps
}

set clk_net [[$block findBTerm clk] getNet]
set clk_loads [loads_of $clk_net]

# clock gates at the centroid of their registers
set gates 0
set sink_x {}
set sink_y {}
foreach load $clk_loads {
    set inst [$load getInst]
    if {![is_clock_gate $inst]} {
        lassign [$load getAvgXY] found x y
        lappend sink_x $x
        lappend sink_y $y
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks [loads_of [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
        continue
    }
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend sink_x $x
        lappend sink_y $y
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$sum_x / [llength $sinks] - $width / 2}] [expr {$sum_y / [llength $sinks]}]
    incr gates
}
puts "clock tree: $gates clock gates moved to the centroid of their loads"

# taps evenly spread over the registers, on their mean row
set sink_x [lsort -integer $sink_x]
set left [lindex $sink_x [expr {[llength $sink_x] / 100}]]
set right [lindex $sink_x [expr {[llength $sink_x] * 99 / 100}]]
set tap_y [expr {round([tcl::mathop::+ {*}$sink_y] / double([llength $sink_y]))}]
set pitch [expr {double($right - $left) / $tap_count}]
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set ::tap_x($tap) [expr {round($left + ($tap + 0.5) * $pitch)}]
}
puts [format "clock tree: %d taps from %.1f to %.1f um at y %.1f um, %.1f um apart" $tap_count \
    [expr {$::tap_x(0) / double($dbu)}] [expr {$::tap_x([expr {$tap_count - 1}]) / double($dbu)}] \
    [expr {$tap_y / double($dbu)}] [expr {$pitch / $dbu}]]

# A clock gate whose registers spread over several slices gets a copy in each, so that every local tree stays within
# one slice. A slice with fewer than eight of its registers joins the nearest slice instead.
set copies 0
foreach load $clk_loads {
    set inst [$load getInst]
    if {![is_clock_gate $inst]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach sink [loads_of $gated] {
        lassign [$sink getAvgXY] found x y
        set tap [expr {min($tap_count - 1, max(0, int(floor(($x - $left) / $pitch))))}]
        dict lappend groups $tap [list $sink $x $y]
    }
    while {[dict size $groups] > 1} {
        set smallest [lindex [lsort -integer -index 1 [lmap {tap members} $groups { list $tap [llength $members] }]] 0]
        lassign $smallest tap count
        if {$count >= 8} {
            break
        }
        set members [dict get $groups $tap]
        dict unset groups $tap
        set nearest [lindex [lsort -integer -index 1 [lmap other [dict keys $groups] { list $other [expr {abs($other - $tap)}] }]] 0 0]
        dict set groups $nearest [concat [dict get $groups $nearest] $members]
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set first 1
    dict for {tap members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set gate $inst
        if {!$first} {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$tap"]
            foreach pin {CLK GATE SCE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set output [odb::dbNet_create $block "[$gated getName]_$tap"]
            $output setSigType CLOCK
            [$gate findITerm GCLK] connect $output
            foreach member $members {
                set sink [lindex $member 0]
                $sink disconnect
                $sink connect $output
            }
            incr copies
        }
        $gate setLocation [expr {$sum_x / [llength $members] - $width / 2}] [expr {$sum_y / [llength $members]}]
        $gate setPlacementStatus PLACED
        set first 0
    }
}
set clk_loads [loads_of $clk_net]
puts "clock tree: $copies clock gate copies for registers in other slices"

# trunk from the port to the root of the H-tree
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] - 10 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_x [expr {round(($::tap_x(0) + $::tap_x([expr {$tap_count - 1}])) / 2.0)}]
set source [odb::dbNet_create $block clknet_source]
$source setSigType CLOCK
foreach load $clk_loads {
    $load disconnect
    $load connect $source
}
set root [clock_wire clk_trunk $clk_net $port_x $port_y $root_x $tap_y]
set taps [htree clk_htree_ $root $root_x $tap_y 0 [expr {$tap_count - 1}]]

# every load to the tap of its slice
foreach load [loads_of $source] {
    lassign [$load getAvgXY] found x y
    set tap [expr {min($tap_count - 1, max(0, int(floor(($x - $left) / $pitch))))}]
    $load disconnect
    $load connect [lindex $taps $tap]
}
odb::dbNet_destroy $source
puts "clock tree: [expr {$::clock_tree_cells - $tap_count}] trunk and H-tree buffers, $tap_count taps"

# wide and spaced wires for the trunk and the H-tree
create_ndr -name clock_trunk -spacing {Metal4 0.42 Metal5 0.42} -width {Metal4 0.4 Metal5 0.4}
foreach net [$block getNets] {
    if {[string match clknet_trunk* [$net getName]] || [string match clknet_htree_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# the tree builder makes the local trees under clock gates, taps and ring_clk
# Gated trees come first, so that their insertion delays are known when the trees under the taps are balanced.
set local_nets {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach net $taps {
    lappend local_nets [$net getName]
}
lappend local_nets [[[$block findBTerm ring_clk] getNet] getName]
# The registers beside an SRAM are not delayed to match the SRAM's internal clock path. Its branch then no longer sets the
# insertion delay of the whole tree, and A_CLK arrives with its capture registers.
set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -no_insertion_delay -clk_nets [join $local_nets " "]]
puts "clock tree: [llength $local_nets] nets for the tree builder"
