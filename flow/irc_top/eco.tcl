# ----------------------------------------------------------------------------
# eco.tcl : irc_top timing ECO on the filled and extracted database
# ----------------------------------------------------------------------------
#
# Three sessions, one corner each, named by ECO_PHASE (the Makefile runs them
# in turn):
#
#   repair  (CORNER=SS)  reads 6_final with its SPEF, reports the extracted
#                        timing, then repairs slew, setup and hold on the
#                        placement estimates; writes 7_eco_repair.odb
#   hold    (CORNER=FF)  repairs hold at the fast corner, where the route
#                        stage's repair at SS left most of the misses;
#                        writes 7_eco_hold.odb
#   route   (CORNER=SS)  routes the block again, fills it, writes 7_eco
#                        (database, DEF, netlist, SPEF) and reports the
#                        extracted timing
#
# The stage is not part of the hand-off (make gds-top, sign-off): in its
# first run on the current layout the fast corner's hold repair put in
# 5,888 buffers, most at the SRAMs' write inputs, and the new global route
# overflowed by 64,435 in the hub around the SRAMs (573 before the ECO), so
# the run was stopped ahead of detailed routing (runs/top_closure.rst).
#
# Each session holds one corner: the views of the slice are written one
# corner a session, and a session with several corners would mix their
# clock latencies.

source [file dirname [info script]]/setup.tcl

set phase    [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : ""}]
set func_sdc constraints/irc_top.func.sdc
set hold_margin 8

set ::clock_tree_built 1

# Cells that kept their master stay where they are through legalization;
# new and resized cells move
proc legalize_new_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
            [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    pull_off_blocks
    detailed_placement -max_displacement $::legal_reach
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc read_estimates {} {
    set_wire_model
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    estimate_parasitics -placement
}

# The hold buffers are capped at a tenth of the cells; where the cap is met
# the repair stops and says so, and the misses stay for sign-off to count
proc repair_hold {} {
    if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10} message]} {
        utl::warn FLW 71 "hold repair stopped: $message"
    }
}

switch -- $phase {
    repair {
        read_db $build_dir/6_final.odb
        set_cell_rules
        read_constraints $func_sdc
        read_spef $build_dir/6_final.spef
        report_stage eco_start $report_dir
        log_step load

        # The repair runs on the placement estimates: the resizer gives a net
        # that it changes no extracted parasitics
        remove_fillers
        set masters [cell_masters]
        read_estimates
        report_stage eco_estimate $report_dir
        repair_design
        repair_timing -setup -repair_tns 100
        repair_hold
        report_stage eco_repair $report_dir
        log_step repair
        legalize_new_cells $masters
        write_db $build_dir/7_eco_repair.odb
        log_step legalize
    }
    hold {
        read_db $build_dir/7_eco_repair.odb
        set_cell_rules
        read_constraints $func_sdc
        set masters [cell_masters]
        read_estimates
        report_stage eco_hold_start $report_dir
        repair_hold
        report_stage eco_hold $report_dir
        log_step repair_hold
        legalize_new_cells $masters
        write_db $build_dir/7_eco_hold.odb
        log_step legalize
    }
    route {
        read_db $build_dir/7_eco_hold.odb
        set_cell_rules
        read_constraints $func_sdc

        # Every signal wire goes and the block is routed again from new
        # guides. In a trial on the first layout's database (8,370 new
        # buffers) the wires of unchanged nets were kept: they stood against
        # the new guides, and the detailed router's first pass ended with
        # 45,494 violations, working over the whole block as a route from
        # nothing does (the route stage's first pass on the current layout
        # ended with 18,465; runs/top_layout.rst).
        set taken 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
        }
        utl::info FLW 70 "ECO: wires of $taken nets taken off"

        # The route stage's router settings (route.tcl)
        set_routing_layers -signal [lindex [split $signal_layers -] 0]-M8 -clock $clock_layers
        set_global_routing_layer_adjustment M8 1.0
        set_global_routing_layer_adjustment M2 0.40
        set_global_routing_layer_adjustment M3 0.30
        set_global_routing_layer_adjustment M4-M5 0.15
        set_global_routing_layer_adjustment M6-M7 0.05
        global_route -congestion_iterations 10 -allow_congestion -verbose \
            -resistance_aware -critical_nets_percentage 10 \
            -congestion_report_file $report_dir/eco_congestion.rpt
        log_step global_route

        set_routing_layers -signal $signal_layers -clock $clock_layers
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter 6
        check_antennas -report_file $report_dir/eco_antenna.rpt
        log_step detailed_route

        # Fill, files and extracted timing, as final.tcl
        set fill_cells {}
        foreach vt {R L SL} {
            foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                lappend fill_cells ${master}_ASAP7_75t_$vt
            }
        }
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        write_db  $build_dir/7_eco.odb
        write_def $build_dir/7_eco.def
        write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build_dir/7_eco.v
        log_step write

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
        write_spef $build_dir/7_eco.spef
        read_spef $build_dir/7_eco.spef
        report_stage eco $report_dir
        log_step extract
    }
    default {
        utl::error FLW 72 "ECO_PHASE is '$phase', not repair, hold or route"
    }
}
