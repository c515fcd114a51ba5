# ----------------------------------------------------------------------------
# revb.tcl : irc_slice rev B hold and transition ECO
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/revb.tcl
source [file dirname [info script]]/../lib/trim.tcl

set design     irc_slice
set start_dir  build/irc_slice
set build_dir  build/irc_slice_revb
if {[info exists ::env(REVB_BUILD)]} { set build_dir $::env(REVB_BUILD) }
set report_dir $build_dir/reports
set macros     {fakeram_256x128 fakeram7_64x256}
set corners    {SS TT FF}
set sdcs       [dict create func constraints/irc_slice.revb.func.sdc shift constraints/irc_slice.revb.shift.sdc]
set phase      [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : ""}]

set signal_layers M2-M6
set clock_layers  M4-M6
set max_layer     M6

file mkdir $build_dir/logs

# ============================================================================
# Rev A cells
# ============================================================================

# Every instance that the phase started with must still be in the block
proc check_kept_cells {places phase} {
    set block [ord::get_db_block]
    set missing {}
    foreach name [dict keys $places] {
        if {[$block findInst $name] eq "NULL"} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        utl::error FLW 135 "$phase: [llength $missing] of [dict size $places] instances missing since the phase began, such as [lindex $missing 0]"
    }
    utl::info FLW 136 "$phase: all [dict size $places] instances kept since the phase began"
}

# ============================================================================
# Views and scenes
# ============================================================================

set liberty [read_corner_liberty $corners $macros]

switch -- $phase {
    trim {
        # Rev A's routed and extracted database with rev B's constraints.
        # An earlier rev B repaired on rev A's parasitics and routed the
        # whole slice again, and that route moved the input paths by up to
        # 85 ps (runs/slice_trim.rst); the trim keeps rev A's wires and adds
        # only the nets of the cells that it adds, resizes or moves.
        read_db $start_dir/6_final.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name rev_a $start_dir/6_final.spef
        define_mode_scenes $sdcs $liberty rev_a
        report_scenes trim_start $report_dir
        log_step load

        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -start_incremental
        est::set_parasitics_src placement

        # ====================================================================
        # Flavour trim on the extracted route
        # ====================================================================

        # As on rev A (flow/irc_slice/trim.tcl, phase trim), without the
        # clock steps, since the tree is frozen: flavour swaps on setup and
        # hold misses, and faster drivers on data nets over the 100 ps limit
        set kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        incr kept [trim_slews 3.0]
        incr kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        utl::info FLW 127 "$kept flavour swaps kept"
        report_scenes trim_swapped $report_dir
        log_step trim

        # ====================================================================
        # Changes that need wires
        # ====================================================================

        # Slew buffers (sizes only within a footprint), then hold buffers for
        # what is left. The resizer reads the design-wide 150 ps and not the
        # SDC's 100 ps on data nets, so its target is brought to 97.5 ps by
        # a margin. Scenes after each step, since hold at FF fell from -2.7
        # to -15.8 ps between the swaps and legalization in the first
        # session.
        # Setup misses left after the flavour trims stay as they are, since
        # the ECO may add, resize and move cells but not remove them. The
        # hold repair inserts buffers only, and -skip_buffer_removal keeps
        # it so if -hold is ever dropped from the call.
        repair_design -slew_margin 35 -match_cell_footprint
        report_scenes trim_slew $report_dir
        repair_timing -hold -hold_margin 1.0 -max_buffer_percent 0.5 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        report_scenes trim_hold $report_dir
        incr kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        report_scenes trim_reswapped $report_dir
        # The slew repair resizes some buffers to a wider master even with
        # -match_cell_footprint (the kit's Liberty has no footprints), so
        # resized cells are legalized too, within 2 um, and keep their old
        # master where no site is that near
        legalize_changed $places {30 30} {2 2}
        set changed [changed_cells $places]
        set fresh [cells_needing_wires $places]
        utl::info FLW 81 "[llength $changed] instances new, resized or moved, [llength $fresh] new, resized to another size or moved"
        write_cell_names $changed $build_dir/trim_changed.txt
        utl::info FLW 82 "wires of [destroy_net_wires $fresh] nets taken off"
        global_route -end_incremental -congestion_report_file $report_dir/trim_congestion.rpt
        report_scenes trim_legal $report_dir
        check_kept_cells $places trim
        write_db $build_dir/7_revb_trim_placed.odb
        log_step legalize
    }
    route {
        # ====================================================================
        # Detailed route of the new nets
        # ====================================================================

        # The trim's database: its new cells are placed and its new and
        # joined nets have guides and no wires. The router keeps every
        # other wire.
        read_db $build_dir/7_revb_trim_placed.odb
        set_cell_rules
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set open 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr open
            }
        }
        utl::info FLW 128 "$open nets without wires"
        if {$open} {
            route_with_access_retry 64 $report_dir/trim_drc.rpt
            set violations [detailed_route_num_drvs]
            utl::info FLW 87 "$violations router violations"
            for {set round 0} {$round < 2 && $violations > 0} {incr round} {
                set cleared [clear_violation_nets $report_dir/trim_drc.rpt]
                utl::warn FLW 123 "$violations violations left: wires of $cleared nets taken off, call run again"
                route_with_access_retry 64 $report_dir/trim_drc.rpt
                set violations [detailed_route_num_drvs]
                utl::info FLW 87 "$violations router violations"
            }
            if {$violations > 0} {
                write_db $build_dir/7_revb_trim_failed.odb
                utl::error FLW 121 "the trim's route ends with $violations violations"
            }
        }
        write_db $build_dir/7_revb_trim.odb
        log_step detailed_route
    }
    finish {
        read_db $build_dir/7_revb_trim.odb
        set_cell_rules
        set places [cell_places]
        check_antennas -report_file $report_dir/trim_antenna.rpt
        finish_eco $build_dir $report_dir $sdcs $liberty
        check_kept_cells $places finish
    }
    swap {
        # The route of the trim's new nets reroutes the regions around them
        # and moves nearby paths by a few ps (runs/slice_eco.rst): a last
        # pass of flavour swaps on the extracted route, which keeps every
        # wire and the finish phase's parasitics
        read_db $build_dir/6_final.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name routed $build_dir/6_final.spef
        define_mode_scenes $sdcs $liberty routed
        set places [cell_places]
        log_step load
        set kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        incr kept [trim_slews 3.0]
        incr kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        utl::info FLW 127 "$kept flavour swaps kept"
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances with a new flavour"
        write_cell_names $changed $build_dir/swap_changed.txt
        report_scenes eco_swap $report_dir
        set path $report_dir/eco_swap.endpoints.rpt
        report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 > $path
        report_checks -path_delay min -format end -group_path_count 40 -endpoint_path_count 1 >> $path
        check_kept_cells $places swap
        write_db  $build_dir/6_final.odb
        write_def $build_dir/6_final.def
        write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build_dir/6_final.v
        log_step swap
    }
    default {
        utl::error FLW 84 "ECO_PHASE is '$phase', not trim, route, finish or swap"
    }
}
