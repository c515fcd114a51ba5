# ----------------------------------------------------------------------------
# trim.tcl : irc_slice trim of the timing ECO's extracted route
# ----------------------------------------------------------------------------

# The phases after the ECO's route (eco.tcl), each in a session of its own:
#   ECO_PHASE=trim    7_eco_routed.odb and .spef to 7_eco_trim.odb
#   ECO_PHASE=finish  7_eco_trim.odb to 6_final.odb, .def, .v and .spef,
#                     with copies 7_eco_finished.odb and .spef
#   ECO_PHASE=swap    7_eco_finished.odb and .spef to 6_final.odb, .def, .v

source [file dirname [info script]]/../lib/revb.tcl
source [file dirname [info script]]/../lib/trim.tcl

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

# A clock pin of a register or a macro whose slew misses its limit at the end
# of a long branch of a wide net gets a copy of the net's driver beside the
# net's load that lies nearest to it, which then drives that pin alone.
# Returns the new buffers. The input of a tree buffer or a clock gate is
# left alone: a buffer ahead of it delays every register below it against
# the rest of the tree. On the fixed RTL's route, two such buffers ahead of
# the sequencer's split clock drivers took hold from +0.8 to -39.8 ps at FF
# before any other change (runs/slice_fixed.rst).
proc split_slow_clock_loads {master} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
            dict set pins $name/$pin [list $name $pin]
        }
    }
    set buffers {}
    dict for {full parts} $pins {
        lassign $parts name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
        set sink [$inst getMaster]
        if {![$sink isBlock] && ![regexp {^(DFF|SDF|DLL|DHL)} [$sink getName]]} {
            utl::info FLW 138 "$full (slew miss) is a tree cell's clock input and keeps its driver"
            continue
        }
        lassign [$inst getLocation] px py
        set nearest ""
        foreach other [$net getITerms] {
            if {$other eq $iterm || [$other isOutputSignal]} continue
            lassign [[$other getInst] getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other
                set best $distance
            }
        }
        if {$nearest eq ""} continue
        set buffer_name clkbuf_eco_[llength $buffers]_[$net getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
        set branch [odb::dbNet_create $block ${buffer_name}_net]
        $branch setSigType CLOCK
        $iterm disconnect
        $iterm connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation {*}[[$nearest getInst] getLocation]
        $buffer setPlacementStatus PLACED
        utl::info FLW 125 [format "%s (slew miss) now driven by %s beside %s, %.1f um from it" \
            $full $buffer_name [[$nearest getInst] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
        lappend buffers $buffer
    }
    return $buffers
}

# Worst slack (ps) of one kind (max or min) over every endpoint and scene
proc worst_slack {kind} {
    set worst 1e6
    foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

# A tree cell's clock input over the slew limit keeps its driver (FLW-0138),
# but the net's driver can take the next faster flavour, which has the same
# footprint and pins and drives harder, so the route stays. Such a swap
# moves the clock of every register below the net, so it is judged on the
# worst setup and hold of the whole block: it stays if the worst slew on the
# net falls by at least 0.5 ps and the worst hold and setup stay at or above
# their floors (or at what they were, if lower). On the fixed RTL's final
# database two inputs of the sequencer's split clock drivers read 169.0 and
# 166.3 ps at SS, and four leaf-buffer inputs of the covariance unit's gated
# clock 153.5 to 157.4 ps at FF (runs/slice_fixed.rst); the tree's buffers
# are of the L flavour (clock.tcl). Returns the number of swaps kept.
proc trim_clock_slews {hold_floor setup_floor} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach name [slew_miss_pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set dbnet [sta::sta_to_db_net $net]
        if {[$dbnet getSigType] ne "CLOCK"} continue
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] $dbnet
            }
        }
    }
    set kept 0
    dict for {name dbnet} $drivers {
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        set new [flavour_step $old faster]
        if {$new eq ""} {
            utl::info FLW 140 "clock driver $name ($old) of [$dbnet getName] has no faster flavour"
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets [$dbnet getName]] -filter "direction==input"]
        if {![llength $loads]} continue
        set slew_before  [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        set hold_before  [worst_slack min]
        set setup_before [worst_slack max]
        $inst swapMaster [[ord::get_db] findMaster $new]
        set slew_after  [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        set hold_after  [worst_slack min]
        set setup_after [worst_slack max]
        set keep [expr {$slew_after <= $slew_before - 0.5 && $hold_after >= min($hold_floor, $hold_before)
                        && $setup_after >= min($setup_floor, $setup_before)}]
        utl::info FLW 141 [format "clock driver %s %s -> %s %s: slew %.1f -> %.1f ps, worst hold %.1f -> %.1f ps, worst setup %.1f -> %.1f ps" \
            $name $old $new [expr {$keep ? "kept" : "undone"}] $slew_before $slew_after $hold_before $hold_after \
            $setup_before $setup_after]
        if {$keep} {
            incr kept
        } else {
            $inst swapMaster [[ord::get_db] findMaster $old]
        }
    }
    return $kept
}

switch -- $phase {
    trim {
        read_db $build_dir/7_eco_routed.odb
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name routed $build_dir/7_eco_routed.spef
        define_mode_scenes $sdcs $liberty routed
        report_scenes trim_start $report_dir
        log_step load

        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        est::set_parasitics_src placement

        # Every flavour swap, and every swap tried and taken back, is made
        # with no incremental global route open. The global router's end of
        # an incremental route takes the wires of each net whose cells
        # changed while it was open, a flavour swap among them: on the fixed
        # RTL's route that left 222 nets of swapped cells without wires, and
        # the trim, which counted only the wires that it took itself, kept
        # the route as it was (runs/slice_fixed.rst, section 9)

        # ====================================================================
        # Clock drivers over the slew limit
        # ====================================================================

        set clock_swaps [trim_clock_slews 3.0 3.0]
        utl::info FLW 142 "$clock_swaps clock drivers with a faster flavour"
        log_step clock

        # ====================================================================
        # Flavour trim
        # ====================================================================

        # Every full route moves the input port nets by a few ps against the
        # repair's estimate (runs/slice_eco.rst), and a repair that adds
        # cells needs another route. A flavour swap keeps the route: setup
        # misses get faster cells while hold through them stays at 3 ps or
        # more, hold misses slower cells while setup through them stays at
        # 3 ps or more; then the capture leaves of what is left.
        set kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        set leaves [trim_leaves max 3.0 3.0]
        incr leaves [trim_leaves min 2.0 3.0]
        incr kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        # The drivers of data nets over their slew limit take faster
        # flavours: on the fixed RTL's route, one 68-load net of a BUFx16f
        # of the R flavour reached 178.4 ps at SS (runs/slice_fixed.rst)
        incr kept [trim_slews 3.0]
        utl::info FLW 127 "$kept flavour swaps and $leaves leaf swaps kept"
        report_scenes trim_swapped $report_dir
        log_step trim

        # ====================================================================
        # Changes that need wires
        # ====================================================================

        global_route -start_incremental
        # The full route of the repair phase leaves an SRAM's clock buffer at
        # the end of a 74 um branch of a 19-load net whose driver is already
        # the largest and fastest buffer, so the pin gets a driver of its own
        set clock_buffers [split_slow_clock_loads BUFx12f_ASAP7_75t_R]
        # Data pins that the flavour swaps left over the slew limit get a
        # buffer for part of their net (buffer_slow_data_pins)
        set slew_buffers [buffer_slow_data_pins BUFx6f_ASAP7_75t_L]
        utl::info FLW 155 "[llength $slew_buffers] buffers for data slew misses"
        # The setup misses left lie behind chains of up to six hold buffers
        # of the SL flavour with 30 ps or more of hold to spare: one buffer
        # of each chain goes. The hold misses left get hold buffers, with a
        # 1 ps margin over sign-off's reading of the trimmed database.
        set merged [remove_chain_buffers 3.0 3.0]
        repair_timing -hold -hold_margin 1.0 -max_buffer_percent 0.05 -skip_pin_swap -skip_gate_cloning
        set fresh [legalize_new $places {30 30}]
        set taken [destroy_net_wires $fresh]
        incr taken [destroy_named_wires $merged]
        utl::info FLW 82 "wires of $taken nets taken off"
        global_route -end_incremental -congestion_report_file $report_dir/trim_congestion.rpt

        # Flavour swaps after the new cells, with the incremental route closed
        incr kept [trim_flavours max 3.0 3.0]
        incr kept [trim_flavours min 2.0 3.0]
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances new, resized or moved, [llength $fresh] new, [llength $merged] nets joined or rebuilt"
        write_cell_names $changed $build_dir/trim_changed.txt
        report_scenes trim_legal $report_dir
        set bare [nets_without_wires]
        utl::info FLW 143 "[llength $bare] nets of two or more pins without wires"
        write_db $build_dir/7_eco_trim_placed.odb
        log_step legalize

        # ====================================================================
        # Detailed route of the new nets
        # ====================================================================

        # With no new cell and no net without its wires, the flavour swaps
        # keep every wire, and the router is not called: on the fixed RTL's
        # route it took 8.5 minutes and 44.5 GB for a third of its first
        # pass over the whole slice, on a route that nothing had changed
        if {[llength $fresh] || $taken || [llength $bare]} {
            route_with_access_retry 64 $report_dir/trim_drc.rpt
            set violations [detailed_route_num_drvs]
            utl::info FLW 87 "$violations router violations"
            for {set round 0} {$round < 2 && $violations > 0} {incr round} {
                set taken [clear_violation_nets $report_dir/trim_drc.rpt]
                utl::warn FLW 123 "$violations violations left: wires of $taken nets taken off, call run again"
                route_with_access_retry 64 $report_dir/trim_drc.rpt
                set violations [detailed_route_num_drvs]
                utl::info FLW 87 "$violations router violations"
            }
            if {$violations > 0} {
                write_db $build_dir/7_eco_trim_failed.odb
                utl::error FLW 121 "the trim's route ends with $violations violations"
            }
        } else {
            utl::info FLW 139 "no new cell and no net without wires: the route is kept as it is"
        }
        write_db $build_dir/7_eco_trim.odb
        log_step detailed_route
    }
    finish {
        # The trimmed and routed database, filled and extracted in a session
        # of its own, so that the extracted parasitics are the only ones read
        read_db $build_dir/7_eco_trim.odb
        require_wires
        set_cell_rules
        check_antennas -report_file $report_dir/trim_antenna.rpt
        finish_eco $build_dir $report_dir $sdcs $liberty
        file copy -force $build_dir/6_final.odb $build_dir/7_eco_finished.odb
        file copy -force $build_dir/6_final.spef $build_dir/7_eco_finished.spef
    }
    swap {
        # The trim's route of its new nets reroutes the regions around them,
        # which moves nearby paths by a few ps again (runs/slice_eco.rst).
        # A last pass of flavour and leaf swaps on the extracted route keeps
        # every wire; the parasitics stay those of the finish phase.
        read_db $build_dir/7_eco_finished.odb
        require_wires
        set_cell_rules
        set ::clock_tree_built 1
        read_spef -name routed $build_dir/7_eco_finished.spef
        define_mode_scenes $sdcs $liberty routed
        set places [cell_places]
        log_step load
        # Sign-off read this session's database 0.9 ps better on setup at SS
        # (runs/slice_eco_trim.rst), and on the fixed RTL 3.8 ps worse on
        # hold at FF at five input registers, where this session read +2.0
        # ps (runs/slice_fixed.rst). Hold misses are worked on up to 6 ps,
        # and the floors stand at 2 ps of hold and 1 ps of setup.
        set kept [trim_flavours max 3.0 2.0]
        incr kept [trim_flavours min 6.0 1.0]
        set leaves [trim_leaves max 3.0 2.0]
        incr leaves [trim_leaves min 6.0 1.0]
        incr kept [trim_flavours max 3.0 2.0]
        incr kept [trim_flavours min 6.0 1.0]
        incr kept [trim_slews 2.0]
        incr kept [trim_clock_slews 2.0 1.0]
        utl::info FLW 127 "$kept flavour swaps and $leaves leaf swaps kept"
        set changed [changed_cells $places]
        utl::info FLW 81 "[llength $changed] instances with a new flavour"
        write_cell_names $changed $build_dir/swap_changed.txt
        report_scenes eco_swap $report_dir
        set path $report_dir/eco_swap.endpoints.rpt
        report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 > $path
        report_checks -path_delay min -format end -group_path_count 40 -endpoint_path_count 1 >> $path
        write_db  $build_dir/6_final.odb
        write_def $build_dir/6_final.def
        write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build_dir/6_final.v
        log_step swap
    }
    default {
        utl::error FLW 84 "ECO_PHASE is '$phase', not trim, finish or swap"
    }
}
