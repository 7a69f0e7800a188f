source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures {}
set block [ord::get_db_block]

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc read_mode {sdc} {
    sta::clear_sta
    unset -nocomplain ::env(FBRX_SCAN_FREE)
    read_sdc $sdc
    estimate_parasitics -placement
}

# Inputs without a delay are left to the asynchronous reset exceptions. check_timing counts an endpoint that only the
# reset ports reach as unconstrained, although their set_max_delay times it, so such an endpoint must have that path.
proc check_constraints {mode} {
    set resets [get_ports {rst_n ring_rst_n}]
    foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
        set left {}
        foreach name [lrange $error 1 end] {
            set paths {}
            if {[string match "*unconstrained endpoint*" [lindex $error 0]] && ![catch {sta::find_pin $name} pin] && $pin ne ""} {
                set paths [find_timing_paths -from $resets -to $pin -path_delay max]
            }
            if {[llength $paths] == 0 || ![[lindex $paths 0] is_path_delay]} {
                lappend left $name
            }
        }
        if {[llength $left] || [llength $error] == 1} {
            fail "$mode: [lindex $error 0] [lrange $left 0 4]"
        } else {
            puts "$mode: [llength [lrange $error 1 end]] endpoints reached only from the reset ports, each under its set_max_delay"
        }
    }
}

# functional mode at the slow corner
read_mode $::env(FBRX_SDC)
check_constraints func
puts [format "func slow setup: worst slack %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "func fast hold: worst slack %.3f ns" [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

# every crossing keeps its bound
foreach {launch capture} {clk ring_clk ring_clk clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -corner slow]
    foreach end $ends {
        if {![$end is_path_delay]} {
            fail "the crossing from $launch to [get_full_name [$end pin]] has no set_max_delay"
        }
    }
    puts "crossings from $launch to $capture: [llength $ends] endpoints under set_max_delay"
}

# SRAM read paths
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set paths [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] -path_delay max -corner slow]
    if {![llength $paths]} {
        fail "[$inst getName]: no timed read path"
        continue
    }
    set path [lindex $paths 0]
    puts [format "read path %-40s slack %7.3f ns to %s" [$inst getName] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# shift mode reads cleanly
read_mode [file dirname $::env(FBRX_SDC)]/fbrx_shift.sdc
check_constraints shift
puts [format "shift slow setup: worst slack %.3f ns" [worst_slack -max -corner slow]]

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins have no net, such as [lrange $unconnected 0 4]"
}
if {[catch {check_placement} message]} {
    fail "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        fail "$net grid has unconnected shapes or instances: $connected"
    }
}

if {[llength $failures]} {
    puts "flow check: [llength $failures] failures"
    exit 1
}
puts "flow check: passed"
