# ----------------------------------------------------------------------------
# floorplan_plain_flop.tcl : one scan flop swapped back to a plain flop
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name     [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$plain findITerm $pin] connect $net
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    break
}
