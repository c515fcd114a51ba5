# ----------------------------------------------------------------------------
# floorplan_bank_mirrored.tcl : bank turned with its pins to the core edge
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}
