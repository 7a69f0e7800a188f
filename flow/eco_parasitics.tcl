# parasitics for the ECO's figures, extracted as sign-off extracts them
# The kit's extraction rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, and counts 20 ohm a cut on Via1 to Via4, so the ECO extracts the same way.
# Extraction rebuilds every wire in memory and drops the router's patches and the marks of non-default rules on the way.
# On route-4, an ECO that extracted in the session it then routed in left the trunk's non-default net open, so the
# routed database is extracted only in a session that writes no database afterwards (flow/eco_extract.tcl), or after the
# ECO's database is written.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set ::cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# writes STEM_CORNER.spef for each corner of the session
proc extract_corners {stem} {
    define_process_corner -ext_model_index 0 X
    set held {}
    foreach {layer ohms} $::cut_ohms {
        set cut [[ord::get_db_tech] findLayer $layer]
        dict set held $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/$stem.spef
    write_spef $spef
    dict for {layer ohms} $held {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $text {*C_UNIT @ PF} text]} {
        error "eco parasitics: $spef gives no capacitance unit of 1 PF"
    }
    foreach corner $::env(CORNERS) {
        set file [open $::env(OBJECTS_DIR)/${stem}_$corner.spef w]
        puts -nonewline $file [string map [list {*C_UNIT @ PF} "*C_UNIT [dict get $::capacitance_scale $corner] PF"] $text]
        close $file
    }
}

proc read_parasitics {stem} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/${stem}_$corner.spef
    }
}
