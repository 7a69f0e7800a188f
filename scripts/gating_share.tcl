source [file dirname [info script]]/stage.tcl

set limit 85.0
set stage [database_stage [setting CHECK_DB]]
proc cannot_run {message} {
    global limit stage
    puts "gating_share: $message"
    puts "CHECK gating_share error $limit FAIL $stage"
    exit 1
}

if {[setting CHECK_DB] eq "" || ![file exists $::env(CHECK_DB)]} {
    cannot_run "CHECK_DB must name an existing database"
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# whether a clock net comes from a clock gate, through buffers and inverters
proc gated {net} {
    global gated_nets
    if {[info exists gated_nets($net)]} {
        return $gated_nets($net)
    }
    set result 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set result 1
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set result [gated [[$inst findITerm A] getNet]]
        }
    }
    set gated_nets($net) $result
    return $result
}

set flops 0
set behind_gates 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr flops
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        cannot_run "[$inst getName] has no clock net"
    }
    incr behind_gates [gated $clock_net]
}
if {!$flops} {
    cannot_run "$::env(CHECK_DB) holds no flip-flop"
}

set share [expr {100.0 * $behind_gates / $flops}]
puts [format "%d of %d flip-flops are clocked through a clock gate" $behind_gates $flops]
puts [format "CHECK gating_share %.1f %.1f %s %s" $share $limit [expr {$share >= $limit ? "PASS" : "FAIL"}] $stage]
exit [expr {$share < $limit}]
