set minimum_keep_out 20.0
set pin_sides {
    north {s_axis_*}
    south {m_axis_*}
    west {ring_*}
    east {clk rst_n test_mode scan_*}
}
set pin_faces {
    RM_IHPSG13_1P_1024x64_c2_bm_bist north
    RM_IHPSG13_1P_512x32_c2_bm_bist south
    RM_IHPSG13_1P_256x32_c2_bm_bist south
    RM_IHPSG13_1P_1024x32_c2_bm_bist south
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set scan_chains 8

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc side_of {name} {
    global pin_sides
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

foreach name {CHECK_DB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        puts "FAIL: $name must name an existing file"
        exit 1
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            puts "FAIL: $name must name an existing file"
            exit 1
        }
    }
}

# flow settings, a later file overriding an earlier one
set settings {}
foreach path $::env(CHECK_SETTINGS) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key [string map [list {$(FBRX_FLOW)} [file normalize [file dirname [info script]]/../flow]] $value]
        }
    }
    close $file
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_TCL FBRX_MACRO_HALO FBRX_PINS_NORTH FBRX_PINS_SOUTH FBRX_PINS_WEST FBRX_PINS_EAST} {
    if {![dict exists $settings $key]} {
        fail "the settings lack $key"
    }
}
if {$failures} {
    exit 1
}

if {[dict get $settings MIN_ROUTING_LAYER] ni $signal_layers || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "signal routing runs [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within Metal1 to Metal5"
}

set file [open [dict get $settings PDN_TCL]]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*add_pdn_stripe\s.*-layer\s+\{?(\w+)} $line -> layer] && $layer ni $grid_layers} {
        fail "the power grid has straps on $layer"
    }
}
close $file

if {[dict get $settings FBRX_MACRO_HALO] < $minimum_keep_out} {
    fail "the macro keep-out is [dict get $settings FBRX_MACRO_HALO] um, below $minimum_keep_out um"
}

foreach {side key} {north FBRX_PINS_NORTH south FBRX_PINS_SOUTH west FBRX_PINS_WEST east FBRX_PINS_EAST} {
    foreach pattern [dict get $settings $key] {
        if {[side_of [string map {* x} $pattern]] ne $side} {
            fail "the settings put $pattern on the $side edge"
        }
    }
}

# placed database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set keep_out [expr {round([dict get $settings FBRX_MACRO_HALO] * [$block getDbUnitsPerMicron])}]

# pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "$name is not placed"
        continue
    }
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne [side_of $name]} {
        fail "$name is on the $side edge, not the [side_of $name] edge"
    }
}

# macros, their pin edge and keep-out
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set face [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin]) ? "north" : "south"}]
    set wanted [dict get $pin_faces [$master getName]]
    puts [format "%-40s %s at %.2f %.2f, pins face %s" [$inst getName] [$inst getOrient] \
        [microns $block [$box xMin]] [microns $block [$box yMin]] $face]
    if {$face ne $wanted} {
        fail "[$inst getName] has its pins facing $face, not $wanted"
    }
}
set guards [lmap macro $macros {
    set box [$macro getBBox]
    list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}] [$macro getName]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach guard $guards {
        lassign $guard x0 y0 x1 y1 macro
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "[$inst getName] lies within the keep-out of $macro"
            break
        }
    }
}

# supply layers
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] ni $grid_layers} {
                fail "[$net getName] has a supply wire on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

# scan chains
# Repair puts buffers, inverters and delay cells into chains, so the walk passes through any cell with one input and one output.
proc passes {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm SCD] eq "NULL" && ![[$inst getMaster] isBlock]}]
}

# returns the scan flops and the ports that a net reaches
proc follow {net} {
    set nets [list $net]
    set flops {}
    set ports {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[passes $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [follow [[$block findBTerm "scan_in\[$index\]"] getNet]] flops ports
    set length 0
    set seen {}
    while {[llength $flops] == 1 && ![dict exists $seen [lindex $flops 0]]} {
        set flop [lindex $flops 0]
        dict set seen $flop 1
        incr length
        lassign [follow [[$flop findITerm Q] getNet]] flops ports
    }
    puts "scan chain $index: $length flops"
    if {!$length || [llength $flops] || "scan_out\[$index\]" ni $ports} {
        fail "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
    incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flops
    }
}
if {$chained != $flops} {
    fail "$chained of $flops scan flops are on a chain"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
