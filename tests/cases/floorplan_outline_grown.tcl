# ----------------------------------------------------------------------------
# floorplan_outline_grown.tcl : the die one micron wider than the outline
# fixed at RTL freeze
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]]
