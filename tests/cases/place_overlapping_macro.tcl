# ----------------------------------------------------------------------------
# place_overlapping_macro.tcl : one bank moved onto the other
# ----------------------------------------------------------------------------

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
lassign $banks first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x [expr {$y + 1000}]
$second setPlacementStatus FIRM
set expected FLW-0007
