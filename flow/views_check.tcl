set views $::env(VIEWS_CHECK)
set corners {slow typ fast}
set modes {func shift}
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set models {}
foreach corner $corners {
    foreach mode $modes {
        lappend models fbrx_${corner}_$mode
    }
}
set present {}
foreach name [concat fbrx.lef fbrx.v [lmap model $models { string cat $model.lib }] [lmap mode $modes { string cat fbrx_$mode.sdc }]] {
    if {[file exists $views/$name]} {
        dict set present $name 1
    } else {
        fail "$views/$name is missing"
    }
}
if {![dict exists $present fbrx.v] || ![dict exists $present fbrx.lef]} {
    puts "views check: $failures failures"
    exit 1
}

# netlist ports
set ports {}
set netlist [text_of $views/fbrx.v]
foreach line [split $netlist \n] {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
        continue
    }
    if {$high eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports $name\[$bit\] $direction
    }
}
puts "netlist: [dict size $ports] ports"
if {![dict size $ports]} {
    fail "fbrx.v declares no port"
}

# abstract
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/fbrx.lef
set master [[ord::get_db] findMaster fbrx]
if {$master eq "NULL"} {
    puts "FAIL: fbrx.lef has no macro fbrx"
    exit 1
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    if {$type in {POWER GROUND}} {
        dict set supplies [$mterm getName] $type
        if {[dict keys $layers] ne "TopMetal1"} {
            fail "supply pin [$mterm getName] lies on [dict keys $layers], not on TopMetal1 alone"
        }
    } else {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        if {[dict exists $layers TopMetal2]} {
            fail "signal pin [$mterm getName] lies on TopMetal2"
        }
    }
}
puts "abstract: [$master getWidth] x [$master getHeight] database units, [dict size $pins] signal pins, supplies $supplies"
if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
    fail "fbrx.lef has the supply pins {$supplies}, where VDD and VSS are expected"
}

# TopMetal2 belongs to the chip
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
puts "abstract: obstructions on [dict keys $blocked]"
foreach layer {TopVia2 TopMetal2} {
    if {[dict exists $blocked $layer]} {
        fail "fbrx.lef obstructs $layer, which belongs to the chip"
    }
}

# pins against ports, with their directions
proc compare {what views} {
    foreach {name direction} $::ports {
        if {![dict exists $views $name]} {
            fail "port $name of fbrx.v is missing from $what"
        } elseif {[dict get $views $name] ne $direction} {
            fail "port $name is an $direction in fbrx.v and an [dict get $views $name] in $what"
        }
    }
    foreach name [dict keys $views] {
        if {![dict exists $::ports $name]} {
            fail "pin $name of $what is no port of fbrx.v"
        }
    }
}
compare fbrx.lef $pins

# antenna figures
# An input that no cell reads has no gate area. Every other input needs its gate area and every output its diffusion area.
set antennas {}
set pin ""
foreach line [split [text_of $views/fbrx.lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set antennas $pin {}
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {$pin ne "" && [regexp {^\s*(ANTENNA\w+AREA)\s+([\d.]+)} $line -> kind area]} {
        dict set antennas $pin $kind [expr {[dict exists $antennas $pin $kind] ? [dict get $antennas $pin $kind] + $area : $area}]
    }
}
set ranges {}
set unread {}
foreach {name direction} $pins {
    set figures [expr {[dict exists $antennas $name] ? [dict get $antennas $name] : {}}]
    set needed [expr {$direction eq "output" ? "ANTENNADIFFAREA" : "ANTENNAGATEAREA"}]
    if {$direction eq "input" && [string first "($name)" $netlist] < 0} {
        lappend unread $name
        set needed ""
    }
    foreach kind [concat $needed ANTENNAPARTIALMETALAREA] {
        if {![dict exists $figures $kind] || [dict get $figures $kind] <= 0} {
            fail "$direction pin $name of fbrx.lef has no $kind"
        }
    }
    dict for {kind area} $figures {
        dict lappend ranges $direction,$kind $area
    }
}
foreach key [lsort [dict keys $ranges]] {
    set areas [dict get $ranges $key]
    lassign [split $key ,] direction kind
    puts [format "antenna: %s on %d %ss, %.4f to %.4f um2" $kind [llength $areas] $direction [tcl::mathfunc::min {*}$areas] [tcl::mathfunc::max {*}$areas]]
}
if {[llength $unread]} {
    puts "antenna: no gate area on the unread inputs $unread"
}

# derates that each mode's constraints set
set derates {}
foreach mode $modes {
    if {![dict exists $present fbrx_$mode.sdc]} {
        continue
    }
    foreach line [split [text_of $views/fbrx_$mode.sdc] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$} $line -> side factor]} {
            dict set derates $mode $side $factor
        }
    }
    if {![dict exists $derates $mode early] || ![dict exists $derates $mode late]} {
        fail "fbrx_$mode.sdc sets no early and late derate"
        dict unset derates $mode
    }
}

# timing views
# The func and shift models differ in their reset arcs. OpenSTA reports each difference when it maps a library onto an earlier one
# with the same cell, so arcs are compared by corner below instead.
suppress_message STA 1111
foreach model $models {
    if {![dict exists $present $model.lib]} {
        continue
    }
    lassign [split $model _] - corner mode
    read_liberty $views/$model.lib
    set library [sta::find_liberty $model]
    if {$library eq "NULL"} {
        fail "$model.lib holds no library $model"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins $model/fbrx/*] {
        if {![$pin is_bus]} {
            dict set pins [$pin name] [get_property $pin direction]
        }
    }
    compare $model.lib $pins
    set cell [$library find_liberty_cell fbrx]
    foreach supply {VDD VSS} {
        set port [$cell find_liberty_port $supply]
        if {$port eq "NULL" || ![$port is_pwr_gnd]} {
            fail "$model.lib has no pg_pin $supply"
        }
    }
    if {![dict exists $derates $mode]} {
        continue
    }
    set late [dict get $derates $mode late]
    set early [dict get $derates $mode early]
    if {![regexp {comment\s*:\s*"OCV: setup and hold arcs carry late ([\d.]+) and early ([\d.]+); delay arcs are nominal"} [text_of $views/$model.lib] -> carried_late carried_early]} {
        fail "$model.lib does not state that its setup and hold arcs carry the derates of fbrx_$mode.sdc (late $late, early $early)"
    } elseif {$carried_late != $late || $carried_early != $early} {
        fail "$model.lib carries late $carried_late and early $carried_early, where fbrx_$mode.sdc sets late $late and early $early"
    }
}

# arcs and clock-to-output, the largest entry of each output's table
foreach mode $modes {
    set delays {}
    set arc_sets {}
    foreach corner $corners {
        set model fbrx_${corner}_$mode
        if {![dict exists $present $model.lib]} {
            continue
        }
        set pin ""
        set clock ""
        set arc ""
        set found {}
        foreach line [split [text_of $views/$model.lib] \n] {
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
                set clock ""
                set arc ""
            }
            regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
            if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
                lappend found "$pin $arc $clock"
            }
            if {$arc eq "rising_edge" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> values]} {
                set largest [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
                if {[dict exists $delays $pin $corner]} {
                    set largest [expr {max($largest, [dict get $delays $pin $corner])}]
                }
                dict set delays $pin $corner $largest
            }
        }
        dict set arc_sets $corner [lsort $found]
    }
    set first [lindex [dict keys $arc_sets] 0]
    dict for {corner found} $arc_sets {
        if {$found ne [dict get $arc_sets $first]} {
            fail "fbrx_${corner}_$mode.lib and fbrx_${first}_$mode.lib have different arcs"
        }
    }
    set outputs 0
    set slowest {}
    set unordered {}
    foreach {name direction} $ports {
        if {$direction ne "output"} {
            continue
        }
        incr outputs
        set complete 1
        foreach corner $corners {
            if {![dict exists $present fbrx_${corner}_$mode.lib]} {
                set complete 0
            } elseif {![dict exists $delays $name $corner]} {
                fail "output $name has no clock-to-output arc in fbrx_${corner}_$mode.lib"
                set complete 0
            }
        }
        if {!$complete} {
            continue
        }
        set slow [dict get $delays $name slow]
        set typ [dict get $delays $name typ]
        set fast [dict get $delays $name fast]
        if {!($fast < $typ && $typ < $slow)} {
            lappend unordered [format "%s (%.3f ns slow, %.3f typical, %.3f fast)" $name $slow $typ $fast]
        }
        if {![llength $slowest] || $slow > [lindex $slowest 1]} {
            set slowest [list $name $slow $typ $fast]
        }
    }
    if {[llength $unordered]} {
        fail "$mode: [llength $unordered] outputs are not fastest at the fast corner and slowest at the slow one, first [lindex $unordered 0]"
    }
    if {[llength $slowest]} {
        puts [format "clock-to-output in %s: %d outputs, largest at %s: %.3f ns slow, %.3f ns typical, %.3f ns fast" $mode $outputs {*}$slowest]
    }
}

if {$failures} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: passed"
