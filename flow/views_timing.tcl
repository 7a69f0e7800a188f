set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set repository [file normalize [file dirname [info script]]/..]

# one corner in this session
# With several corners loaded, every view took the slow clock-to-output.
# The kit characterizes its SRAMs at -55 C for the fast corner and its cells at -40 C.
switch $corner {
    slow {
        set cells slow_1p08V_125C
        set memories slow_1p08V_125C
    }
    typ {
        set cells typ_1p20V_25C
        set memories typ_1p20V_25C
    }
    fast {
        set cells fast_1p32V_m40C
        set memories fast_1p32V_m55C
    }
    default {
        error "VIEWS_CORNER is $corner, and must be slow, typ or fast"
    }
}

# Standard cells come from the platform, as the flow and sign-off read them. The kit's own copies are a later revision with other delays.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_libs/sg13g2_stdcell_$cells.lib
read_db $work/fbrx.odb
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $kit/sg13g2_sram/lib/[$master getName]_$memories.lib
        }
    }
}

# parasitics, from the copy with its own divider
# The reader takes the SPEF's divider only from the network, so it is switched for the read.
sta::set_path_divider |
read_spef $work/fbrx_$corner.spef
sta::set_path_divider /
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts:\n$annotation"
}
if {$partial} {
    error "$partial drivers have partial parasitics in fbrx_$corner.spef"
}

# Drivers without a load (clock tree dummy loads, unread inputs) have no parasitics, and every other driver must have them.
set block [ord::get_db_block]
set listed 0
set missing 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated} $name]} {
        set listed 1
        continue
    }
    if {[regexp {^Found } $name]} {
        set listed 0
    }
    if {!$listed || $name eq ""} {
        continue
    }
    if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        set net [[[$block findInst $instance] findITerm $pin] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach bterm [$net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
    }
    if {$loads} {
        puts "no parasitics: $name"
        incr missing
    }
}
if {$missing} {
    error "$missing loaded drivers have no parasitics in fbrx_$corner.spef"
}
puts "parasitics: every loaded driver annotated from fbrx_$corner.spef"

# constraints without drivers and loads
# write_timing_model would count the clock port's driving cell into every arc, so the model is written from a copy without it.
set constraints [expr {[info exists ::env(FBRX_CONSTRAINTS)] ? $::env(FBRX_CONSTRAINTS) : "constraints"}]
set file [open $repository/$constraints/fbrx_$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|load)\s}]
if {[llength $kept] == [llength $lines]} {
    error "$constraints/fbrx_$mode.sdc has no set_driving_cell or set_load to take out"
}
set model_sdc $work/fbrx_${mode}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept \n]
close $file

# on-chip variation of the mode
set derates {}
foreach line [lsearch -all -inline -regexp $kept {^\s*set_timing_derate\s}] {
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$} $line -> side factor]} {
        error "$constraints/fbrx_$mode.sdc: no rule to carry '$line' into the model"
    }
    dict set derates $side $factor
}
if {[lsort [dict keys $derates]] ne {early late}} {
    error "$constraints/fbrx_$mode.sdc sets no early and late derate"
}

# clk and ring_clk are asynchronous, and every path query repeats that they have no common period
suppress_message STA 1010

# sign-off form of the mode, after the tree, read from the repository for its relative paths
unset -nocomplain ::env(FBRX_SCAN_FREE)
set ::clock_tree_built 1
cd $repository
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# nominal model
# write_timing_model ignores derates. The nominal model is written with them at 1.0, so that its arcs are nominal with any version.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set library fbrx_${corner}_$mode
set nominal $work/${library}_nominal.lib
write_timing_model -library_name $library -cell_name fbrx $nominal
set file [open $nominal]
set text [read $file]
close $file

# setup and hold arcs of the model, as {pin clock type edge value}
proc constraint_arcs {text} {
    set arcs {}
    set pin ""
    set clock ""
    set type ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
            set clock ""
            set type ""
        }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {$type ni {setup_rising hold_rising}} {
            continue
        }
        if {[regexp {^\s*(rise|fall)_constraint\s*\(([^)]*)\)} $line -> edge table] && $table ne "scalar"} {
            error "$pin has a $type table ($table), where a scalar is expected"
        }
        if {[regexp {^\s*values\s*\(\s*"([-\d.]+)"\s*\)} $line -> value]} {
            lappend arcs [list $pin $clock $type $edge $value]
        }
    }
    return $arcs
}

# The arc is the worst over the port's registers of its data delay and the register's check less the clock's delay to it,
# as write_timing_model counts it.
proc arc_value {port clock type edge} {
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock || [[$end target_clk_edge] transition] ne "^"} {
            continue
        }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$type eq "setup_rising"} {
            set value [expr {($data + [$end margin] - [$end target_clk_delay]) * 1e9}]
        } else {
            set value [expr {([$end target_clk_delay] + [$end margin] - $data) * 1e9}]
        }
        set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
    }
    if {$worst eq ""} {
        error "no $delay path from $edge of $port to $clock, where the model has a $type arc"
    }
    return $worst
}

set arcs [constraint_arcs $text]
puts "$library: [llength $arcs] setup and hold arcs"

# The timer must give the nominal model's own figures before it is trusted with the derated ones.
set mismatches 0
foreach arc $arcs {
    lassign $arc pin clock type edge value
    set computed [arc_value $pin $clock $type $edge]
    if {abs($computed - $value) > 0.002} {
        puts [format "%s %s %s of %s: the model has %.5f ns and the timer %.5f ns" $pin $edge $type $clock $value $computed]
        incr mismatches
    }
}
if {$mismatches} {
    error "$mismatches arcs of the nominal model disagree with the timer"
}

# derated arcs
# Setup and hold arcs mix the data delay with the clock's delay inside the block, which take opposite derates, so no factor on the
# arc is right. Each is taken from the timer with the derates set. Delay arcs are left nominal, and the chip derates them as it
# derates its own cells.
set_timing_derate -early [dict get $derates early]
set_timing_derate -late [dict get $derates late]
set derated {}
set changes {}
foreach arc $arcs {
    lassign $arc pin clock type edge value
    set figure [format %.5f [arc_value $pin $clock $type $edge]]
    dict set derated $pin,$clock,$type,$edge $figure
    dict lappend changes $type [expr {$figure - $value}]
}
dict for {type values} $changes {
    puts [format "%s: %s arcs moved by %+.3f to %+.3f ns" $library $type [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set lines {}
set pin ""
set clock ""
set type ""
set edge ""
set replaced 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
        set clock ""
        set type ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge
    if {$type in {setup_rising hold_rising} && [regexp {^(\s*values\s*\(\s*")[-\d.]+("\s*\).*)$} $line -> head rest]} {
        set line $head[dict get $derated $pin,$clock,$type,$edge]$rest
        incr replaced
    }
    lappend lines $line
}
if {$replaced != [llength $arcs]} {
    error "$replaced of [llength $arcs] arcs were derated"
}
set text [join $lines \n]
set statement [format "OCV: setup and hold arcs carry late %s and early %s; delay arcs are nominal" [dict get $derates late] [dict get $derates early]]
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$statement\";" text]} {
    error "$nominal has no comment attribute to carry the derate"
}

# supply pins
# write_timing_model gives the supplies plain input pins. They become pg_pins, so that the view matches a netlist without supplies, as chip integration reads it.
set path $out/$library.lib
if {![regexp {nom_voltage\s*:\s*([\d.]+);\n} $text nominal_voltage volts]} {
    error "$nominal gives no nom_voltage"
}
set maps ""
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    \}"
    if {![regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}" $text $group text]} {
        error "$nominal has no plain pin $name to make a pg_pin"
    }
    append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $volts : 0.0}]);\n"
}
set text [string map [list $nominal_voltage $nominal_voltage$maps] $text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "$library: written with $statement"
