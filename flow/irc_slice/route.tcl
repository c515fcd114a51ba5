# ----------------------------------------------------------------------------
# route.tcl : irc_slice global route and repair on its estimates
# ----------------------------------------------------------------------------

set repair_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_cts.odb
set func_sdc constraints/irc_slice.func.sdc

set_cell_rules
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_pin_padding
# The first detailed route left 56,000 violations after its first pass, two
# thirds of them end-of-line and short markers on M2 among the cell pins,
# and ran out of memory: M2 and M3 keep more room free for pin access
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.15
log_step load

# ============================================================================
# Global route
# ============================================================================

# Overflow stops the stage: detailed routing starts only from a clean guide
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $report_dir
log_step global_route

# ============================================================================
# Repair on routed estimates
# ============================================================================

set hold_margin 8
# The second stepping limits data-net transitions to 100 ps, and its ECO may
# change at most 4% of the cells; the repair trial on the first stepping
# needed 1,722 slew buffers (runs/revb_trial.rst). The route stage's repair
# therefore keeps data nets 35% under the 150 ps limit (97.5 ps).
set slew_margin 35

global_route -start_incremental
# The scan enable is held at 0 in functional mode and repair_design leaves
# constant nets alone: after placement only, its tree kept slews up to
# 299 ps at the clock gates' SE pins at SS (runs/slice_closure.rst), so the
# case analysis is lifted here too while the enable tree is buffered
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired $report_dir
write_db $build_dir/5_global_route.odb
log_step repair
