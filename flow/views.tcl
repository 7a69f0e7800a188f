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

# Names hold slashes without being hierarchical, so the SPEF declares another divider.
proc write_parasitics {path} {
    write_spef $path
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
write_parasitics $out/fbrx_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_parasitics $out/fbrx_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_parasitics $out/fbrx_fast.spef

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
