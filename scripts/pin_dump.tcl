read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]

# outline, then every pin shape by port name
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
