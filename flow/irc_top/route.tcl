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
# The global router gets M8 as its top layer, at zero capacity, so that no
# net is guided on it: with M7 as its top layer it counts M7 as blocked over
# each slice, since the slice's abstract obstructs M1 to M6 and no layer
# above M7 is open to it (trial sessions on the placed database: M7 used
# 9 of 9 tracks over a slice with no net there; with M8 in the range,
# 6 of 9, and the first round's overflow fell from 373,034 to 53,662,
# runs/top_floorplan.rst). Detailed routing keeps M7 as its top layer
# (detail_route.tcl).
set_routing_layers -signal [lindex [split $signal_layers -] 0]-M8 -clock $clock_layers
set_global_routing_layer_adjustment M8 1.0
# The top's own logic sits in the hub and the channels; its congestion is on
# the slices' 256-bit buses, which reach the north slices' pins (all on their
# south edges, M5) through the 10.8 um channel and cross the south slices on
# M7, the only layer above them. The lower layers keep room for pin access,
# the upper ones give the buses most of their tracks.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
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

# The channels between the slices are kept free of the top's logic at
# placement (soft blockages, floorplan.tcl), so the top's nets cross a slice
# only north to south on M7. The router gets ten rounds of congestion repair
# and keeps what overflow is left (-allow_congestion), which is reported
# (congestion.rpt and the log's overflow table). On this floorplan ten rounds
# left 118 on the tree's database in 8 minutes and thirty left 96 in 38, so
# more rounds gain little (runs/top_layout.rst); the first layout, with the
# hub's logic spread into the channels, left 294,604 after five rounds
# (runs/top_route.rst).
#
# The router assigns layers with their resistance in view and routes the
# tenth of the nets with the least slack first (-resistance_aware,
# -critical_nets_percentage). Without them the worst setup path took a
# slice output 374 um round the east gutter on M2 and M3 (a 395 ps wire,
# slew 1.18 ns) where M7 over the slice was 11% used; a trial route of the
# same repaired database with them read -162.6 ps on the route's parasitics
# against -410.4 ps, for an overflow of 590 against 573 (runs/top_layout.rst).
# M7 over the slices. The router counts 4 of the 9 M7 tracks of a gcell
# over a slice, where none is used, and at each bus's 25 um pin range it
# then sees about 120 tracks for 260 nets: its congestion rounds moved 448
# of the north slices' bus nets round the south slices on M2 and M3, which
# gave most of the slew misses (runs/top_m7_capacity.rst). M7's capacity is
# doubled, and outside the slices five of every nine tracks are covered for
# the global route only, so that it counts about 8 tracks a gcell on both
# sides. The covers are taken off before the database is written.
set_global_routing_layer_adjustment M7 -1.0
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set track_x [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {([lindex $track_x 1] - [lindex $track_x 0]) / 2}]
set die [$block getDieArea]
set slice_boxes {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $slice] getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covers {}
for {set index 0} {$index + 4 < [llength $track_x]} {incr index 9} {
    set x_low  [expr {[lindex $track_x $index] - $half_pitch}]
    set x_high [expr {[lindex $track_x [expr {$index + 4}]] + $half_pitch}]
    set spans {}
    foreach box $slice_boxes {
        lassign $box slice_x_low slice_y_low slice_x_high slice_y_high
        if {$x_low >= $slice_x_low && $x_high <= $slice_x_high} {
            lappend spans [list $slice_y_low $slice_y_high]
        }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_low span_high
        if {$span_low > $y} {
            lappend covers [odb::dbObstruction_create $block $m7 $x_low $y $x_high $span_low]
        }
        set y [expr {max($y, $span_high)}]
    }
    if {$y < [$die yMax]} {
        lappend covers [odb::dbObstruction_create $block $m7 $x_low $y $x_high [$die yMax]]
    }
}
utl::info FLW 134 "[llength $covers] M7 covers outside the slices for the global route"

global_route -congestion_iterations 10 -allow_congestion -verbose \
    -resistance_aware -critical_nets_percentage 10 \
    -congestion_report_file $report_dir/congestion.rpt
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}
estimate_parasitics -global_routing
report_stage global_route $report_dir
write_db $build_dir/5_global_route.odb
log_step global_route
