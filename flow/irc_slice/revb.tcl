# ----------------------------------------------------------------------------
# revb.tcl : irc_slice rev B hold and transition ECO
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/revb.tcl

set design     irc_slice
set start_dir  build/irc_slice
set build_dir  build/irc_slice_revb
if {[info exists ::env(REVB_BUILD)]} { set build_dir $::env(REVB_BUILD) }
set report_dir $build_dir/reports
set macros     {fakeram_256x128 fakeram7_64x256}
set corners    {SS FF}
set sdcs       [dict create func constraints/irc_slice.revb.func.sdc shift constraints/irc_slice.revb.shift.sdc]
set phase      [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : ""}]

set signal_layers M2-M6
set clock_layers  M4-M6
set max_layer     M6

file mkdir $build_dir/logs

# ============================================================================
# Views and scenes
# ============================================================================

set liberty [read_corner_liberty $corners $macros]

switch -- $phase {
    repair {
        read_db $start_dir/6_final.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name rev_a $start_dir/6_final.spef
        define_mode_scenes $sdcs $liberty rev_a
        report_scenes eco_start $report_dir
        log_step load

        # ====================================================================
        # Repair
        # ====================================================================

        # Unchanged nets keep rev A's extracted parasitics, and a net that
        # the repair changes is estimated from its placement. Estimates from
        # the incremental global route stop the repair (RSZ-0074: the route
        # loaded with the database reaches one pin of two).
        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -start_incremental
        est::set_parasitics_src placement

        # The resizer reads the design-wide 150 ps and not the SDC's 100 ps
        # on data nets, so its target is brought to 99 ps by a margin
        repair_design -slew_margin 34
        repair_timing -setup -repair_tns 10 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        repair_timing -hold -hold_margin 5 -max_buffer_percent 3 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        report_scenes eco_repair $report_dir
        log_step repair

        # ====================================================================
        # Legalization and incremental route
        # ====================================================================

        # A cell that finds no site within reach stops the stage; the
        # repaired database is kept for a look at where it stood
        if {[catch {legalize_changed $places {60 60} {5 5}} message]} {
            write_db $build_dir/7_revb_unlegal.odb
            error $message
        }
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances new, resized or moved"
        write_cell_names $changed $build_dir/revb_changed.txt
        utl::info FLW 82 "wires of [destroy_net_wires $changed] nets taken off"
        global_route -end_incremental -congestion_report_file $report_dir/revb_congestion.rpt
        report_scenes eco_legal $report_dir
        write_db $build_dir/7_revb_repair.odb
        log_step legalize
    }
    route {
        read_db $build_dir/7_revb_repair.odb
        set_cell_rules
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # ====================================================================
        # Detailed route
        # ====================================================================

        # The incremental route on rev A's wires stopped twice on the same
        # scan enable pin without an access point (DRT-1231) in its third
        # pass, 46 minutes in, also after that flop's wires were taken off.
        # Every signal wire goes instead, and the router routes the whole
        # slice again on the kept guides in one call of its whole schedule,
        # as rev A's route does. The clock tree keeps its wires.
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
        route_with_access_retry 64 $report_dir/revb_drc.rpt
        utl::info FLW 87 "[detailed_route_num_drvs] router violations"
        check_antennas -report_file $report_dir/revb_antenna.rpt
        log_step detailed_route

        # ====================================================================
        # Fill and files
        # ====================================================================

        set fill_cells {}
        foreach vt {R L SL} {
            foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                lappend fill_cells ${master}_ASAP7_75t_$vt
            }
        }
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        write_db  $build_dir/6_final.odb
        write_def $build_dir/6_final.def
        write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build_dir/6_final.v
        log_step write

        # ====================================================================
        # Extracted timing
        # ====================================================================

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
        write_spef $build_dir/6_final.spef
        set ::clock_tree_built 1
        read_spef -name rev_b $build_dir/6_final.spef
        define_mode_scenes $sdcs $liberty rev_b
        report_scenes final $report_dir
        log_step extract
    }
    default {
        utl::error FLW 84 "ECO_PHASE is '$phase', not repair or route"
    }
}
