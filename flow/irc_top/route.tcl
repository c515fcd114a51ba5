# ----------------------------------------------------------------------------
# route.tcl : irc_top global route and repair on its estimates
# ----------------------------------------------------------------------------

set repair_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
set func_sdc constraints/irc_top.func.sdc

set_cell_rules
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_model
top_routing_layers
log_step load

# ============================================================================
# Global route
# ============================================================================

# The tree's nets lose their non-default rule (double spacing) before
# routing: with it, the router's congestion rounds took it off a few clock
# nets at a time, five rounds of 2 to 7 minutes for each few, and had not
# ended after 25 minutes (runs/top_clock.rst).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 60 "non-default rule taken off $cleared clock nets"

# ============================================================================
# Repair ahead of the route
# ============================================================================

# Slew and setup are repaired on placement parasitics (Steiner estimates with
# the wire model) before the route, and the route is made once on the
# repaired netlist. Repair on the route's parasitics did not serve here:
# with them the resizer routes every changed net again after each repeater
# it adds, and repair_design printed no progress row in 18 minutes, inside
# the router's maze search (a stack sample of the run); with placement
# parasitics under an incremental route, repair_design took seconds but
# repair_timing then stopped on GRT-0703 (a changed net's route no longer
# reached its pin). Both runs are in runs/top_layout.rst. Hold is repaired
# here too, with the flat-timing margin: once clock and repair buffers no
# longer went north over the south slices (pull_off_blocks, setup.tcl), the
# tree's database missed hold at 1,294 endpoints by 19.6 ps on average and
# 89 ps at worst on these estimates, where before it missed by about 300 ps.
# Hold is repaired with the slow and the fast corner loaded, so that the
# fast corner's misses are met here and not left to the timing ECO. The hold
# buffers are capped at a fifth of the cells; where the cap is met the
# repair stops and says so, and the timing ECO takes the rest.
# The second stepping limits data-net transitions to 100 ps within 4% of
# changed cells, and its repair trial on this level added 6,876 slew
# buffers, 31.8% of the cells (runs/revb_trial.rst): data nets are kept
# 35% under the 150 ps limit here (97.5 ps), as in the slice
estimate_parasitics -placement
repair_design -slew_margin 35
repair_timing -setup -repair_tns $repair_tns
set hold_margin 8
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
    utl::warn FLW 71 "hold repair stopped: $message"
}
pull_off_blocks
detailed_placement -max_displacement $legal_reach
check_placement -verbose
report_stage route_repair $report_dir
log_step repair

# ============================================================================
# Global route
# ============================================================================

top_global_route $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $report_dir
write_db $build_dir/5_global_route.odb
log_step global_route
