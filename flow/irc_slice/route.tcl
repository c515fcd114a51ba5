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
# Scan chain ends
# ============================================================================

# Each chain ended where the placement-order cut fell, up to 177 um from its
# scan_out pin on the south edge, and scan_out[1] missed output setup by
# 18 ps through four wire buffers (runs/slice_rebuild.rst). The chain's
# flop nearest the pin moves to the end of the chain: its neighbours join,
# the old last flop drives its SI, and its QN drives the output buffer. The
# shift order changes, the chain's length and inversions do not.
proc chain_driver {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc next_scan_input {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

set block [ord::get_db_block]
foreach port {scan_out[0] scan_out[1]} {
    set bterm [$block findBTerm $port]
    set port_box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getInst] }
    }
    set tail_net [[$output findITerm A] getNet]
    set last [chain_driver $tail_net]

    # Members from the end back to scan_in
    set members {}
    set flop $last
    while {$flop ne ""} {
        lappend members $flop
        set flop [chain_driver [[$flop findITerm SI] getNet]]
    }
    set best ""
    foreach flop [lrange $members 1 end-1] {
        if {[regexp {rst|sync} [$flop getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lassign [$last getLocation] x y
    set old_distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]

    set next_input [next_scan_input $best]
    set previous_net [[$best findITerm SI] getNet]
    set old_net [$next_input getNet]
    $next_input disconnect
    $next_input connect $previous_net

    # A buffer that fed only the next flop's SI goes
    while {![llength [$old_net getITerms]] || ([llength [$old_net getITerms]] == 1 && [[lindex [$old_net getITerms] 0] isOutputSignal])} {
        set driver [expr {[llength [$old_net getITerms]] ? [[lindex [$old_net getITerms] 0] getInst] : ""}]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $tail_net
    [$output findITerm A] disconnect
    [$output findITerm A] connect [[$best findITerm QN] getNet]
    utl::info FLW 114 [format "%s: chain of %d ends on %s, %.1f um from the pin, against %.1f um" $port [llength $members] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
        [expr {$old_distance / double([$block getDbUnitsPerMicron])}]]
}
log_step scan_chain_ends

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
