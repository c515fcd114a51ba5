# ----------------------------------------------------------------------------
# eco.tcl : irc_slice timing ECO on the extracted route, repair and route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/revb.tcl
source [file dirname [info script]]/../lib/clock.tcl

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

# A copy of a driver named name, each input on the driver's net and its
# output on a new net named name_net
proc copy_driver {driver name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$driver getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            [$copy findITerm $mterm] connect $copy_net
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $mterm] connect [$iterm getNet]
        }
    }
    return $copy
}

proc copy_output {copy} {
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$copy getName] has no output"
}

# Drivers of clock nets whose worst load slew on the loaded parasitics is
# at least slew ps: {driver_name {net_name worst_slew slow_pins}}, the last
# being the loads at or over slew. The margin under the 150 ps limit is for
# the trim's flavour swaps after the route: the last build's final database
# read four leaf inputs of the covariance unit's gated clock at 153.5 to
# 157.4 ps at FF (runs/slice_fixed.rst section 10).
proc slow_clock_drivers {slew} {
    set drivers [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver "NULL"
        set worst 0.0
        set slow {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set pin_slew [get_property $pin slew_max]
            set worst [expr {max($worst, $pin_slew)}]
            if {$pin_slew >= $slew} {
                lappend slow $name
            }
        }
        if {$driver ne "NULL" && $worst >= $slew} {
            dict set drivers [$driver getName] [list [$net getName] $worst $slow]
        }
    }
    return $drivers
}

# The next faster threshold flavour of a master, or where it has the
# fastest one its next size; {} where there is neither
proc faster_clock_master {master} {
    set sizes {
        {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
        {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    }
    set ladder {_R _L _SL}
    if {![regexp {^(.*)_ASAP7_75t(_R|_L|_SL)$} $master -> base flavour]} {
        return {}
    }
    set faster {}
    if {$flavour ne "_SL"} {
        set faster ${base}_ASAP7_75t[lindex $ladder [expr {[lsearch $ladder $flavour] + 1}]]
    } else {
        foreach sizes_of $sizes {
            set index [lsearch $sizes_of $base]
            if {$index >= 0 && $index < [llength $sizes_of] - 1} {
                set faster [lindex $sizes_of [expr {$index + 1}]]_ASAP7_75t$flavour
            }
        }
    }
    if {$faster ne {} && [[ord::get_db] findMaster $faster] eq "NULL"} {
        return {}
    }
    return $faster
}

# The repair leaves clock nets alone, so each such driver takes the next
# faster flavour or size. A slew there is mostly the wire's: on the last
# build the sequencer's root buffer, a BUFx24 of the fastest flavour
# beside its clock gate, drove eight first-level buffers over 192 by 88 um
# and the two farthest read 166.4 and 169.0 ps at SS (runs/slice_fixed.rst
# section 8). Where a load is over the limit, or the driver has no faster
# master, the slow loads go to a copy of the driver on the same input net,
# placed beside it, so that each of the two nets carries less wire; the
# copy stays beside the driver since a clock gate ahead of it (ICGx1, 167 ps
# at SS into 11.5 fF) drives no long wire. The cells named in skip are left
# as they are. Returns {faster copies}.
proc speed_up_clock_drivers {drivers skip limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set faster_count 0
    set copies 0
    dict for {name entry} $drivers {
        lassign $entry net_name worst slow
        if {$name in $skip} continue
        set driver [$block findInst $name]
        set master [[$driver getMaster] getName]
        set faster [faster_clock_master $master]
        if {$faster ne {}} {
            $driver swapMaster [$db findMaster $faster]
            utl::info FLW 122 "clock driver $name of $net_name, [format %.1f $worst] ps: $master to $faster"
            incr faster_count
        }
        if {$faster ne {} && $worst < $limit} continue
        set net [$block findNet $net_name]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {![llength $slow] || [llength $slow] >= $loads} {
            utl::warn FLW 149 "clock driver $name ($master) of $net_name, [format %.1f $worst] ps: [llength $slow] of $loads loads slow, no copy"
            continue
        }
        set copy_name ${name}_eco_split
        set copy [copy_driver $driver $copy_name]
        set copy_net [[copy_output $copy] getNet]
        $copy_net setSigType CLOCK
        foreach pin_name $slow {
            regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm
            set iterm [[$block findInst $inst_name] findITerm $mterm]
            $iterm disconnect
            $iterm connect $copy_net
        }
        # The clock tree keeps its wires through the route phase, so the
        # split net's old wires go here
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lassign [$driver getLocation] x y
        $copy setLocation $x $y
        $copy setOrient [$driver getOrient]
        $copy setPlacementStatus PLACED
        utl::info FLW 151 "clock net $net_name, [format %.1f $worst] ps: [llength $slow] of $loads loads to $copy_name"
        incr copies
    }
    return [list $faster_count $copies]
}

# ============================================================================
# Wide data nets
# ============================================================================

# Signal nets of at least min_loads loads, driven by a buffer or an
# inverter, whose worst load slew on the loaded parasitics is at least
# slew ps: {net_name driver_name loads worst_slew}
proc slow_wide_data_nets {min_loads slew} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver "NULL"
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] < $min_loads} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst < $slew} continue
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            utl::warn FLW 147 "[$net getName] ([llength $loads] loads, [format %.1f $worst] ps) is driven by $master, which is not copied"
            continue
        }
        lappend found [list [$net getName] [$driver getName] [llength $loads] $worst]
    }
    return $found
}

# The loads of each such net split in two halves along the longer side of
# their box: the driver keeps the half whose centre lies nearer to it, and
# a copy of the driver on the same input net drives the other half from
# that half's centre. The legalization places the copy.
proc split_data_nets {nets} {
    set block [ord::get_db_block]
    foreach entry $nets {
        lassign $entry net_name driver_name count worst
        set net [$block findNet $net_name]
        set driver [$block findInst $driver_name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set groups [split_by_halves $loads [expr {([llength $loads] + 1) / 2}]]
        lassign [$driver getLocation] dx dy
        set distances {}
        foreach group $groups {
            lassign [group_centre $group] x y
            lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
        }
        set far [lindex $groups [expr {[lindex $distances 0] <= [lindex $distances 1] ? 1 : 0}]]
        set name ${driver_name}_eco_split
        set copy [copy_driver $driver $name]
        set copy_net [[copy_output $copy] getNet]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [group_centre $far] x y
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
        $copy setPlacementStatus PLACED
        utl::info FLW 146 "$net_name: $count loads, [format %.1f $worst] ps on the route: [llength $far] moved to $name"
    }
    return [llength $nets]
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

        # The route phase routes every signal net again, and on the last
        # build that lengthened a 68-load net driven by one BUFx16f, whose
        # farthest loads then rose to 178 ps at SS, while the repair below
        # saw the net on placement estimates, which are shorter still
        # (runs/slice_fixed.rst sections 1 and 10). Nets of 16 loads or more
        # whose slew on the extracted route is within the repair's margin of
        # 20% of the 150 ps limit are split before the repair.
        set wide_nets [slow_wide_data_nets 16 120.0]
        set clock_drivers [slow_clock_drivers 140.0]

        remove_fillers
        set places [cell_places]
        set_wire_model
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -start_incremental
        est::set_parasitics_src placement
        utl::info FLW 148 "[split_data_nets $wide_nets] wide data nets split"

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
        set chain_names [lmap inst $chain { $inst getName }]
        lassign [speed_up_clock_drivers $clock_drivers $chain_names 150.0] faster copies
        utl::info FLW 150 "$faster clock drivers faster, $copies clock drivers copied"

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
