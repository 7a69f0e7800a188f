# buffers beside SRAM pins and scan ports
# Extracted wiring put up to 101 fF on SRAM outputs (64 fF allowed) and 0.77 ns edges on SRAM inputs (0.6 ns allowed),
# although repair at global route had cleared both on estimates. A buffer at every SRAM signal pin keeps the pin's own
# net a few microns long. The scan ports are added after the flow's port buffers, so they get theirs here.
# The short nets are marked dont_touch, so that repair neither removes the buffers nor puts delay cells between them and the pins.
# The buffers themselves stay free, because repair must be able to buffer the long nets on their other side.
set ::pin_buffers 0

proc buffer_loads {net loads master x y} {
    set block [ord::get_db_block]
    set index [incr ::pin_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "pin_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "pin_buffer_net_$index"]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $output
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# just outside the macro edge nearest to the pin
proc beside_macro {inst x y} {
    set box [$inst getBBox]
    set gap 2000
    set distances [list \
        [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $nearest {
        0 { return [list [expr {[$box xMin] - $gap}] $y] }
        1 { return [list [expr {[$box xMax] + $gap}] $y] }
        2 { return [list $x [expr {[$box yMin] - $gap}]] }
        3 { return [list $x [expr {[$box yMax] + $gap}]] }
    }
}

set block [ord::get_db_block]

# SRAM pins
set sram_outputs 0
set sram_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set input_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driven_by_tie $net]
            || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set loads [concat [$net getBTerms] [lsearch -all -inline -not -exact [$net getITerms] $iterm]]
            if {[llength $loads] == 0} {
                continue
            }
            buffer_loads $net $loads sg13g2_buf_4 {*}[beside_macro $inst $x $y]
            $net setDoNotTouch 1
            incr sram_outputs
        } elseif {[$iterm isInputSignal]} {
            dict lappend input_nets $net [list $x $y $iterm]
        }
    }
    dict for {net pins} $input_nets {
        set sum_x 0
        set sum_y 0
        set loads {}
        foreach pin $pins {
            lassign $pin x y iterm
            incr sum_x $x
            incr sum_y $y
            lappend loads $iterm
        }
        set count [llength $pins]
        set output [buffer_loads $net $loads sg13g2_buf_2 \
            {*}[beside_macro $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
        $output setDoNotTouch 1
        incr sram_inputs
    }
}
puts "SRAM pin buffers: $sram_outputs outputs, $sram_inputs input nets"

# scan ports
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set others [$net getITerms]
    if {[llength $others] == 1 && [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
        buffer_loads $net $others sg13g2_buf_4 $x $y
        $net setDoNotTouch 1
    } else {
        set output [buffer_loads $net [list $bterm] sg13g2_buf_4 $x $y]
        $output setDoNotTouch 1
    }
    incr scan_ports
}
puts "scan port buffers: $scan_ports"
