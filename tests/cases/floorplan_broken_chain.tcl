# ----------------------------------------------------------------------------
# floorplan_broken_chain.tcl : one scan input taken from a functional net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set d_net [[$inst findITerm D] getNet]
    $si disconnect
    $si connect $d_net
    break
}
