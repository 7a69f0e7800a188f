# The floorplan pins are released so that they are placed again against a first cell placement, in the same edge regions.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus NONE
    }
}
