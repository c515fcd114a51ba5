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

# The stage ends after 30 rounds of congestion repair and keeps what overflow
# is left, which is reported (congestion.rpt and the log's overflow table):
# the detailed router then shows the cost of each overflowing edge as
# violations, and the run record gives both figures.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $report_dir
log_step global_route

# ============================================================================
# Repair on routed estimates
# ============================================================================

set hold_margin 8

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $repair_tns
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired $report_dir
write_db $build_dir/5_global_route.odb
log_step repair
