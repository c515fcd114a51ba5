# ----------------------------------------------------------------------------
# place_unmatched_port.tcl : a constraint that names no port
# ----------------------------------------------------------------------------

set func_sdc tests/cases/place_unmatched_port.sdc
set expected FLW-0001
