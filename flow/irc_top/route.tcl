# ----------------------------------------------------------------------------
# route.tcl : irc_top global route and repair on its estimates
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
set func_sdc constraints/irc_top.func.sdc

set_cell_rules
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
# The top's own logic sits in the hub and the channels; its congestion is on
# the slices' 256-bit buses, which reach the north slices' pins (all on their
# south edges, M5) through the 10.8 um channel and cross the south slices on
# M7, the only layer above them. The lower layers keep room for pin access,
# the upper ones give the buses most of their tracks.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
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

# The stage ends after five rounds of congestion repair and keeps what
# overflow is left, which is reported (congestion.rpt and the log's overflow
# table). A trial with 30 rounds had run 24 of them after 90 minutes, each
# slower than the last, without converging (runs/top_clock.rst):
# the detailed router then shows the cost of each overflowing edge as
# violations, and the run record gives both figures.
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $report_dir
log_step global_route

# ============================================================================
# No repair on routed estimates
# ============================================================================

# With the overflow that the first route leaves (294,604 over all layers in
# its first run, most of it over the slices, where only M7 is free), the
# route's parasitics do not stand for the wires that detailed routing will
# draw, and repair_design had not finished its first round after 25 minutes.
# The stage writes the routed guides as they are (runs/top_route.rst).
write_db $build_dir/5_global_route.odb
log_step write
