# ----------------------------------------------------------------------------
# eco.tcl : irc_slice timing ECO on the extracted route, repair and route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/revb.tcl

set design     irc_slice
set build_dir  build/irc_slice
set report_dir $build_dir/reports
set macros     {fakeram_256x128 fakeram7_64x256}
set corners    {SS TT FF}
set sdcs       [dict create func constraints/irc_slice.func.sdc shift constraints/irc_slice.shift.sdc]
set phase      [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : ""}]

set signal_layers M2-M6
set clock_layers  M4-M6

set liberty [read_corner_liberty $corners $macros]

# ============================================================================
# Clock steps
# ============================================================================

# Single-load buffers ahead of a tree root, from the root back to the clock
# port: the tree builder's latency chain on the ungated branch
proc latency_chain {root} {
    set chain {}
    set inst [[ord::get_db_block] findInst $root]
    while {$inst ne "NULL"} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

# The driver of each clock net with a slew miss at one of its loads takes
# the next faster threshold flavour, since the repair leaves clock nets alone
proc speed_up_slow_clock_drivers {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set ladder {_R _L _SL}
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> base flavour]} continue
        set faster [[ord::get_db] findMaster $base[lindex $ladder [expr {[lsearch $ladder $flavour] + 1}]]]
        $driver swapMaster $faster
        utl::info FLW 122 "clock driver $name: $master to [$faster getName]"
    }
    return [dict size $drivers]
}

switch -- $phase {
    repair {
        read_db $build_dir/6_final.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name rev_a $build_dir/6_final.spef
        define_mode_scenes $sdcs $liberty rev_a
        report_scenes eco_start $report_dir
        log_step load

        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -start_incremental
        est::set_parasitics_src placement

        # ====================================================================
        # Ungated latency chain
        # ====================================================================

        # The latency chain that the tree builder puts ahead of the ungated
        # registers is BUFx24 of the L flavour, which is 1.74 times slower at
        # SS than at FF, while the gated branches (clock gate and BUFx8)
        # scale by 1.8 to 1.9. The ungated registers, the input registers
        # among them, then stood 14 ps after the registers' mean at SS and
        # 40 ps after it at FF, and no input path had both the hold delay
        # that FF asked for and the setup slack that SS left. BUFx12f of the
        # R flavour scales by 1.98 at nearly the same delay at SS, and a
        # swap in place keeps the chain's places and nets.
        set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
        set chain [latency_chain clkbuf_0_core_clk_regs]
        foreach inst $chain {
            $inst swapMaster $chain_master
        }
        utl::info FLW 120 "[llength $chain] latency chain buffers now [$chain_master getName]"
        speed_up_slow_clock_drivers

        # ====================================================================
        # Repair
        # ====================================================================

        # Taking a buffer out joins two routed nets, whose tree the resizer
        # then builds from the global route in the database and finds one
        # pin of many (RSZ-0074), so every buffer stays
        repair_design -slew_margin 20
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        repair_timing -hold -hold_margin 6 -max_buffer_percent 2 -skip_pin_swap -skip_gate_cloning
        repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        report_scenes eco_repair $report_dir
        log_step repair

        # ====================================================================
        # Legalization and incremental global route
        # ====================================================================

        if {[catch {legalize_changed $places {30 30} {5 5}} message]} {
            write_db $build_dir/7_eco_unlegal.odb
            error $message
        }
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances new, resized or moved"
        write_cell_names $changed $build_dir/eco_changed.txt
        utl::info FLW 82 "wires of [destroy_net_wires $changed] nets taken off"
        global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
        report_scenes eco_legal $report_dir
        write_db $build_dir/7_eco_repair.odb
        log_step legalize
    }
    route {
        read_db $build_dir/7_eco_repair.odb
        set_cell_rules
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # ====================================================================
        # Detailed route of the changed nets
        # ====================================================================

        # On rev A's wires the router stalled at 623 violations (shorts and
        # spacing on M2 and M3 between the changed nets and wires that it
        # keeps fixed), so every signal wire goes and the slice is routed
        # again on the kept guides. The clock tree keeps its wires.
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

        # A full route of this slice once ended its schedule on one M3
        # spacing. The signal nets of what is left lose their wires and the
        # router runs again on the routed slice, at most twice.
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
        # The trim (trim.tcl) starts from copies of the route's files, which
        # the later phases leave as they are, so that it can run again
        file copy -force $build_dir/6_final.odb $build_dir/7_eco_routed.odb
        file copy -force $build_dir/6_final.spef $build_dir/7_eco_routed.spef
    }
    default {
        utl::error FLW 84 "ECO_PHASE is '$phase', not repair or route"
    }
}
