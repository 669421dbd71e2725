# ============================================================================
# floorplan_faults.tcl    Spoiled placement for the floorplan check's test
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# West port onto the east edge
set bterm [$block findBTerm s_org_tvalid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer  [$box getTechLayer]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set y      [$box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

# First bank turned back to its library orientation
# Its pins then leave the channel that it shares with its mirrored twin.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
        break
    }
}

# Outline one micron wider than the frozen one
set die_box [odb::Rect]
$die_box init [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]
$block setDieArea $die_box
