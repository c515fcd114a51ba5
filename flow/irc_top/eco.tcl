# ----------------------------------------------------------------------------
# eco.tcl : irc_top timing ECO on the extracted route
# ----------------------------------------------------------------------------

# The route stage repairs setup and hold on placement estimates, and the
# detailed route then moves both: the top's last sign-off run read hold
# -79.8 ps at SS and -67.9 ps at FF on its extracted route, with no repair
# after the route (runs/top_trunk.rst). This stage repairs on the final
# stage's extracted parasitics with every corner and both modes loaded, as
# the slice's ECO does (flow/irc_slice/eco.tcl), legalizes the changed
# cells and routes the signal nets again on their guides.
#
#   ECO_PHASE=repair  6_final.odb and 6_final.spef to 7_eco_repair.odb,
#                     with a global route of the whole top
#   ECO_PHASE=route   7_eco_repair.odb to 6_final.odb, .def, .v and .spef

# The level's settings and legalization steps come from setup.tcl, and the
# views of every corner from read_corner_liberty below
set own_views 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/revb.tcl

set corners    {SS TT FF}
set sdcs       [dict create func constraints/irc_top.func.sdc shift constraints/irc_top.shift.sdc]
set phase      [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : ""}]

# The slice's views of each corner, under the LEF that the database holds
set block_libs [dict create irc_slice [dict create]]
foreach corner $corners {
    dict set block_libs irc_slice $corner $slice_dir/irc_slice_$corner.lib
}
set liberty [read_corner_liberty $corners $macros $block_libs]

switch -- $phase {
    repair {
        read_db $build_dir/6_final.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name routed $build_dir/6_final.spef
        define_mode_scenes $sdcs $liberty routed
        report_scenes eco_start $report_dir
        log_step load

        # Unchanged nets keep their extracted parasitics, and a net that the
        # repair changes is estimated from its placement
        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        est::set_parasitics_src placement

        # ====================================================================
        # Repair
        # ====================================================================

        # Data nets stay 35% under the 150 ps limit, as at the route stage,
        # for the second stepping's 100 ps. Setup is repaired with a margin
        # ahead of hold so that the hold buffers find slack to use, and once
        # more after them. Every buffer stays: taking one out joins routed
        # nets whose tree the resizer then rebuilds from the global route
        # (RSZ-0074 in the slice's ECO).
        repair_design -slew_margin 35
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning} message]} {
            utl::warn FLW 71 "hold repair stopped: $message"
        }
        repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        report_scenes eco_repair $report_dir
        log_step repair

        # ====================================================================
        # Legalization and global route
        # ====================================================================

        # A new buffer at a slice's pin can stand over the slice, which has
        # no rows near its middle: such cells go just past the block's edge
        # first (pull_off_blocks, setup.tcl)
        pull_off_blocks
        if {[catch {legalize_changed $places $legal_reach {5 5}} message]} {
            write_db $build_dir/7_eco_unlegal.odb
            error $message
        }
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances new, resized or moved"
        write_cell_names $changed $build_dir/eco_changed.txt
        utl::info FLW 82 "wires of [destroy_net_wires $changed] nets taken off"
        # The route phase routes every signal net again, so the guides come
        # from a global route of the whole top with the route stage's
        # settings. An incremental global route of the 4,936 nets whose
        # wires the repair took off ran two hours in the router's maze
        # search and was stopped (runs/top_fixed.rst section 3).
        top_routing_layers
        top_global_route $report_dir/eco_congestion.rpt
        report_scenes eco_legal $report_dir
        write_db $build_dir/7_eco_repair.odb
        log_step legalize
    }
    route {
        read_db $build_dir/7_eco_repair.odb
        set_cell_rules
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # ====================================================================
        # Detailed route
        # ====================================================================

        # Every signal wire goes and the top is routed again on the kept
        # guides, as the slice's ECO does: on its kept wires the slice's
        # router stalled at 623 violations between the changed nets and
        # the wires that it keeps fixed. The clock tree keeps its wires.
        set taken 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
        }
        utl::info FLW 116 "wires of $taken signal nets taken off"
        route_with_access_retry 64 $report_dir/eco_drc.rpt
        set violations [detailed_route_num_drvs]
        utl::info FLW 87 "$violations router violations"
        write_db $build_dir/7_eco_route.odb
        for {set round 0} {$round < 2 && $violations > 0} {incr round} {
            set taken [clear_violation_nets $report_dir/eco_drc.rpt]
            utl::warn FLW 123 "$violations violations left: wires of $taken nets taken off, call run again"
            route_with_access_retry 64 $report_dir/eco_drc.rpt
            set violations [detailed_route_num_drvs]
            utl::info FLW 87 "$violations router violations"
            write_db $build_dir/7_eco_route.odb
        }
        if {$violations > 0} {
            utl::error FLW 121 "the ECO route ends with $violations violations"
        }
        check_antennas -report_file $report_dir/eco_antenna.rpt
        log_step detailed_route

        finish_eco $build_dir $report_dir $sdcs $liberty
    }
    default {
        utl::error FLW 84 "ECO_PHASE is '$phase', not repair or route"
    }
}
