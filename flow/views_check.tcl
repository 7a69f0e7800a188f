set views $::env(VIEWS_CHECK)
set corners {slow typ fast}
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

foreach name [concat fbrx.lef fbrx.v [lmap corner $corners { string cat fbrx_$corner.lib }]] {
    if {![file exists $views/$name]} {
        puts "FAIL: $views/$name is missing"
        exit 1
    }
}

# netlist ports
set ports {}
set file [open $views/fbrx.v]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} {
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
close $file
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
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        dict set supplies [$mterm getName] $type
        if {[dict keys $layers] ne "TopMetal1"} {
            fail "supply pin [$mterm getName] lies on [dict keys $layers], not on TopMetal1 alone"
        }
    } else {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
puts "abstract: [$master getWidth] x [$master getHeight] database units, [dict size $pins] signal pins, supplies $supplies"
if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
    fail "fbrx.lef has the supply pins {$supplies}, where VDD and VSS are expected"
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

# timing views
foreach corner $corners {
    read_liberty $views/fbrx_$corner.lib
    set pins {}
    foreach pin [get_lib_pins fbrx_$corner/fbrx/*] {
        if {![$pin is_bus]} {
            dict set pins [$pin name] [get_property $pin direction]
        }
    }
    compare fbrx_$corner.lib $pins
    set cell [[sta::find_liberty fbrx_$corner] find_liberty_cell fbrx]
    foreach supply {VDD VSS} {
        set port [$cell find_liberty_port $supply]
        if {$port eq "NULL" || ![$port is_pwr_gnd]} {
            fail "fbrx_$corner.lib has no pg_pin $supply"
        }
    }
}

# clock-to-output, the largest entry of each output's table
set delays {}
foreach corner $corners {
    set file [open $views/fbrx_$corner.lib]
    set pin ""
    set arc ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set arc ""
        }
        if {[regexp {^\s*timing\s*\(} $line]} {
            set arc ""
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc
        if {$arc eq "rising_edge" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> values]} {
            set largest [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
            if {[dict exists $delays $pin $corner]} {
                set largest [expr {max($largest, [dict get $delays $pin $corner])}]
            }
            dict set delays $pin $corner $largest
        }
    }
    close $file
}
set outputs 0
set slowest {}
set unordered {}
foreach {name direction} $ports {
    if {$direction ne "output"} {
        continue
    }
    incr outputs
    foreach corner $corners {
        if {![dict exists $delays $name $corner]} {
            fail "output $name has no clock-to-output arc in fbrx_$corner.lib"
        }
    }
    if {![dict exists $delays $name slow] || ![dict exists $delays $name typ] || ![dict exists $delays $name fast]} {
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
    fail "[llength $unordered] outputs are not fastest at the fast corner and slowest at the slow one, first [lindex $unordered 0]"
}
if {[llength $slowest]} {
    puts [format "clock-to-output: %d outputs, largest at %s: %.3f ns slow, %.3f ns typical, %.3f ns fast" $outputs {*}$slowest]
}

if {$failures} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: passed"
