# ----------------------------------------------------------------------------
# place_floating_supply.tcl : one cell's VDD pin left unconnected
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
        $iterm disconnect
        break
    }
}
set expected FLW-0003
