# ----------------------------------------------------------------------------
# place_unconstrained_output.tcl : an output port without an output delay
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set net   [[$block findBTerm sts_busy] getNet]
set port  [odb::dbBTerm_create $net debug_busy]
$port setIoType OUTPUT
set expected FLW-0002
