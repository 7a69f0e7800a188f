set corner $::env(VIEWS_CORNER)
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

# parasitics
# The reader takes the SPEF's divider only from the network, so it is switched for the read.
sta::set_path_divider |
read_spef $out/fbrx_$corner.spef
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
set file [open $repository/constraints/fbrx_func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|load)\s}]
if {[llength $kept] == [llength $lines]} {
    error "constraints/fbrx_func.sdc has no set_driving_cell or set_load to take out"
}
set model_sdc $work/fbrx_func_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept \n]
close $file

# sign-off form of the func mode, after the tree, read from the repository for its relative paths
unset -nocomplain ::env(FBRX_SCAN_FREE)
set ::clock_tree_built 1
cd $repository
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name fbrx_$corner -cell_name fbrx $out/fbrx_$corner.lib

# supply pins
# write_timing_model gives the supplies plain input pins. They become pg_pins, so that the view matches a netlist without supplies, as chip integration reads it.
set path $out/fbrx_$corner.lib
set file [open $path]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([\d.]+);\n} $text nominal volts]} {
    error "$path gives no nom_voltage"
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
        error "$path has no plain pin $name to make a pg_pin"
    }
    append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $volts : 0.0}]);\n"
}
set text [string map [list $nominal $nominal$maps] $text]
set file [open $path w]
puts -nonewline $file $text
close $file
