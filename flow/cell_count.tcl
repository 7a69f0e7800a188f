read_db $::env(RESULTS_DIR)/1_synth.odb

set cells 0
set buffers 0
set ties 0
set macros 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr cells
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    switch -glob [$master getName] {
        sg13g2_buf_* {incr buffers}
        sg13g2_tie* {incr ties}
    }
}
puts "synthesized: $cells cells, of which $macros macros, $buffers buffers and $ties ties"
puts "logic cells without buffers and ties: [expr {$cells - $macros - $buffers - $ties}]"
puts [format "standard cell area: %.0f um2" $area]
