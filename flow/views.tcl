set out $::env(VIEWS_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# plain names
# The tree builder escapes the slashes of the flat names that it derives its nets from, and every other name keeps them plain.
# They are made plain too, so that the netlist, the parasitics and the timing views spell each net alike.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain] && ![$object rename $plain]} {
        error "[$object getName] can't be renamed to $plain, which is taken"
    }
}

# via resistance
# The flow's set_layer_rc leaves 2 ohms on each via in the database, a tenth of the technology LEF's figure, so the LEF's figures are put back before extraction.
set file [open $platform/lef/sg13g2_tech.lef]
set layer ""
set type ""
while {[gets $file line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set type ""
    }
    regexp {^\s*TYPE\s+(\w+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "via resistance: $layer $ohms ohm"
    }
}
close $file

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# parasitics
# Names hold slashes without being hierarchical. The hand-off copy escapes them (\/), as the netlist's escaped names do, which
# OpenSTA and OpenROAD both read against fbrx.v. A session on the database knows the names unescaped, so its own copy declares
# another divider instead.
proc write_parasitics {corner} {
    set path $::env(VIEWS_WORK)/fbrx_$corner.spef
    write_spef $path
    set source [open $path]
    set copy [open $::env(VIEWS_OUT)/fbrx_$corner.spef w]
    set names 0
    while {[gets $source line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set names 1
        } elseif {$names && [regexp {^(\*\d+\s+)(\S+)$} $line -> index name]} {
            set line $index[string map {/ \\/} $name]
        } elseif {$names} {
            puts $copy $line
            break
        }
        puts $copy $line
    }
    if {!$names} {
        error "$path has no *NAME_MAP"
    }
    fcopy $source $copy
    close $source
    close $copy

    set file [open $path r+]
    set header [read $file 1024]
    set at [string first "*DIVIDER /" $header]
    if {$at < 0} {
        error "$path has no *DIVIDER line in its header"
    }
    seek $file [expr {$at + 9}]
    puts -nonewline $file |
    close $file
}

# The rules are nominal only. Capacitance is scaled by the spread of the kit's minimum and maximum rule sets, 12% each way.
# adjust_rc scales the extracted values, not the last adjusted ones.
write_parasitics typ
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_parasitics slow
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_parasitics fast

# netlist
# Supplies and cells without a signal pin (fill, decap) are left out. Antenna diodes stay, because the parasitics load their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $out/fbrx.v

# database for the timing sessions, with the plain names
write_db $::env(VIEWS_WORK)/fbrx.odb

# abstract
# Every layer that the block uses is blocked whole, which leaves TopMetal2 to the chip.
# It comes last, because an extraction after it took 19 minutes instead of 20 seconds.
write_abstract_lef -bloat_occupied_layers $out/fbrx.lef

# antenna figures of the cells
set cell_antennas {}
set file [open $platform/lef/sg13g2_stdcell.lef]
set macro ""
set pin ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
    }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    # A pin whose gate is listed once for each layer has it counted once.
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([\d.]+)} $line -> kind area]
        && (![dict exists $cell_antennas $macro/$pin $kind] || $area > [dict get $cell_antennas $macro/$pin $kind])} {
        dict set cell_antennas $macro/$pin $kind $area
    }
}
close $file

# antenna figures of the pins
proc add_area {name key area} {
    upvar $name areas
    if {![dict exists $areas $key]} {
        dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $area}]
}

# Gate and diffusion areas are summed over the cell pins on the port's net, and the metal area over its wire and pin shapes.
# Overlaps of wire segments count twice, which errs on the safe side.
set antennas {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set figures {}
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $cell_antennas $key]} {
            error "[$bterm getName] reaches $key, which has no antenna figure in sg13g2_stdcell.lef"
        }
        dict for {kind area} [dict get $cell_antennas $key] {
            add_area figures $kind $area
        }
    }
    set metal {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            add_area metal $layer [expr {double([$box getDX]) * [$box getDY] / 1e6}]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                add_area metal $layer [expr {double([$shape getDX]) * [$shape getDY] / 1e6}]
            }
        }
    }
    set lines {}
    foreach layer [lsort [dict keys $metal]] {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $metal $layer] $layer]
    }
    if {[dict exists $figures ANTENNADIFFAREA]} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" [dict get $figures ANTENNADIFFAREA]]
    }
    if {[dict exists $figures ANTENNAGATEAREA]} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" [dict get $figures ANTENNAGATEAREA]]
    }
    dict set antennas [$bterm getName] [join $lines \n]
}

# The figures go after the pin's USE statement, where the cell LEFs of the kit have them.
set file [open $out/fbrx.lef]
set text [read $file]
close $file
set lines {}
set pin ""
set added 0
foreach line [split $text \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    lappend lines $line
    if {[regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
        if {![dict exists $antennas $pin]} {
            error "fbrx.lef has a signal pin $pin that is no port of the block"
        }
        lappend lines [dict get $antennas $pin]
        incr added
    }
}
if {$added != [dict size $antennas]} {
    error "fbrx.lef takes antenna figures for $added of [dict size $antennas] signal ports"
}
set file [open $out/fbrx.lef w]
puts -nonewline $file [join $lines \n]
close $file
puts "antenna figures on $added pins"
