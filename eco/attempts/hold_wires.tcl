# Second attempt at the rule that no existing clock pin gets slower (eco/attempts/hold.patch): every clock net that the
# patch does not change is held while the router runs. Its wire is set aside and its shapes stand as special wiring,
# which the router neither rips up nor reroutes, and the wire comes back afterwards. eco/attempts/hold_check.tcl runs the
# router's checker on 1.1's layout with the clock nets held this way.

# the shapes of a wire, as {rect LAYER X1 Y1 X2 Y2} and {via VIA X Y}
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes [list via $via $x $y]
            } else {
                set box [$shape getBox]
                lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# holds every routed clock net of the block that is not a key of the dict changed
# The router reads a special wire's rectangle as a path and extends it by half its width at both ends. With trim 1 (the
# third attempt), each rectangle is shortened by that much along its length, so that the router sees the wire's own
# outline; with 0 (the second attempt), it is taken as it is.
proc hold_clock_nets {block changed {trim 0}} {
    set ::held_wires {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $changed $net] || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape - layer x1 y1 x2 y2
                if {$trim && $x2 - $x1 > $y2 - $y1} {
                    set half [expr {($y2 - $y1) / 2}]
                    set x1 [expr {$x1 + $half}]
                    set x2 [expr {$x2 - $half}]
                } elseif {$trim && $y2 - $y1 > $x2 - $x1} {
                    set half [expr {($x2 - $x1) / 2}]
                    set y1 [expr {$y1 + $half}]
                    set y2 [expr {$y2 - $half}]
                }
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            } else {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            }
        }
        incr count [llength $shapes]
        odb::dbWire_detach $wire
        $net setSpecial
        lappend ::held_wires $net $wire
    }
    puts "clock nets held while routing: [expr {[llength $::held_wires] / 2}], $count shapes"
}

# The router stops at a global route guide of a net that it does not route, so the held nets' guides go before each run.
proc clear_held_guides {} {
    foreach {net wire} $::held_wires {
        $net clearGuides
    }
}

proc release_clock_nets {} {
    foreach {net wire} $::held_wires {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    puts "clock nets given back their wires: [expr {[llength $::held_wires] / 2}]"
}
