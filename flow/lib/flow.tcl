# ----------------------------------------------------------------------------
# flow.tcl : shared OpenROAD steps of both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan.tcl

set ::flow_start [clock milliseconds]
set ::step_start $::flow_start

# ============================================================================
# Views
# ============================================================================

# Standard cells and macros, LEF and Liberty of one corner
proc read_views {corner macros {macro_views {}}} {
    # Output-pin timing groups in the kit's Liberty, harmless
    suppress_message STA 1212

    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach lef [macro_lefs $macros] {
        read_lef $lef
    }
    foreach lib [concat [kit_liberty $corner] [macro_liberty $macros]] {
        read_liberty $lib
    }
    dict for {name views} $macro_views {
        read_lef [dict get $views lef]
        read_liberty [dict get $views $corner]
    }
}

# Tiny cells crowd the pins, and DFFHQx4 has no scan twin
proc set_cell_rules {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *ASRHQN* *DHL* *DLL*}
}

# Kit wire model, with the clock on M5 where the tree is routed
proc set_wire_model {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Checks that stop a stage
# ============================================================================

# A constraint that matches nothing, or any other warning while the SDC is
# read, is an error
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $log]
    if {$warnings > 0} {
        utl::error FLW 1 "$sdc: $warnings warnings, such as a constraint that matches nothing"
    }
}

# Each object that check_setup lists must match one of the allowed patterns,
# which a level's setup gives with its reason
proc check_constraints {{allowed {}}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set failures 0
    foreach line [split $log "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set known 0
        foreach pattern $allowed {
            if {[string match $pattern $name]} {
                set known 1
                break
            }
        }
        if {!$known} {
            incr failures
        }
    }
    if {$failures > 0 || ($log ne "" && ![llength $allowed])} {
        utl::error FLW 2 "check_setup is not clean: $failures objects without constraints"
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                utl::error FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 4 "macro $name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            utl::error FLW 5 "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            utl::error FLW 6 "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 7 "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {stage report_dir} {
    file mkdir $report_dir
    set path $report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
        -format full_clock_expanded -digits 1 > $path
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
    report_worst_slack -max -digits 1 >> $path
    report_tns -max -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_design_area >> $path
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    utl::info FLW 20 [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}

# Elapsed time of each step in the log
proc log_step {step} {
    set now [clock milliseconds]
    utl::info FLW 21 [format "%-20s %7.1f s, %7.1f s in all" $step \
        [expr {($now - $::step_start) / 1000.0}] [expr {($now - $::flow_start) / 1000.0}]]
    set ::step_start $now
}

# ============================================================================
# Congestion at placement
# ============================================================================

# A global route of the placed design, for its overflow only
proc report_congestion {odb sdc signal_layers clock_layers report_dir} {
    read_db $odb
    read_sdc $sdc
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] 0.3
    file mkdir $report_dir
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
    set_wire_model
    estimate_parasitics -global_routing
    report_stage global_route $report_dir
}
