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

# Standard cells and macros, LEF and Liberty of each corner named. With more
# than one corner the Liberty of each is read under its own corner, so that
# hold is repaired at the fast corner while setup is judged at the slow one.
proc read_views {corners macros {macro_views {}}} {
    # Output-pin timing groups in the kit's Liberty, harmless
    suppress_message STA 1212

    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach lef [macro_lefs $macros] {
        read_lef $lef
    }
    dict for {name views} $macro_views {
        read_lef [dict get $views lef]
    }
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [kit_liberty $corner] {
            read_liberty {*}$option $lib
        }
        foreach lib [macro_liberty $macros] {
            read_liberty {*}$option [corner_copy $lib $corner $corners]
        }
        dict for {name views} $macro_views {
            read_liberty {*}$option [dict get $views $corner]
        }
    }
}

# The fakerams have one typical view for every corner, and a library name
# is read only once: the later corners read a run-time copy under a name of
# their own
proc corner_copy {lib corner corners} {
    if {$corner eq [lindex $corners 0]} {
        return $lib
    }
    set folder $::build_dir/liberty
    file mkdir $folder
    set name [file rootname [file tail $lib]]
    set copy $folder/${name}_$corner.lib
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub {library\s*\(\s*([^) ]+)\s*\)} $text "library (\\1_$corner)" text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# Tiny cells crowd the pins, and DFFHQx4 has no scan twin
proc set_cell_rules {} {
    set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *ASRHQN* *DHL* *DLL* {*}$::pin_access_dont_use]
}

# Kit wire model, with the clock on M5 where the tree is routed
proc set_wire_model {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Pin access
# ============================================================================

# Bins of the placed rows are scored by pin utilization (signal pins per
# site) as well as by cell utilization, after the APU and ABU measures of
# "Density-controlled detailed placement algorithm for multi-row-height
# cells" (section 1, problem definition). In the bins whose pin utilization
# lies in the top share, the cells with the most pins per site get one site
# of padding on each side, as long as the bin's padded cell area stays
# within max_fill of its sites. The choice is stored on each instance, so
# that every later legalization keeps the same padding.
proc pad_pin_dense_bins {bin_rows bin_sites share max_fill} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set bin_dx [expr {$bin_sites * $site_width}]
    set bin_dy [expr {$bin_rows * $row_height}]

    # Sites per bin, from the rows
    set capacity [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set by [expr {([$box yMin] - [$core yMin]) / $bin_dy}]
        set first [expr {([$box xMin] - [$core xMin]) / $bin_dx}]
        set last [expr {([$box xMax] - 1 - [$core xMin]) / $bin_dx}]
        for {set bx $first} {$bx <= $last} {incr bx} {
            set left [expr {max([$box xMin], [$core xMin] + $bx * $bin_dx)}]
            set right [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin_dx)}]
            dict incr capacity $bx,$by [expr {($right - $left) / $site_width}]
        }
    }

    # Pins and cell area per bin
    set pins [dict create]
    set used [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN}} { incr count }
        }
        set box [$inst getBBox]
        set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_dx}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_dy}]
        set width [expr {[$master getWidth] / $site_width}]
        dict incr pins $key $count
        dict incr used $key $width
        dict lappend members $key [list [expr {double($count) / $width}] $width $inst]
    }

    # Bins in the top share by pin utilization
    set scores {}
    dict for {key count} $pins {
        if {![dict exists $capacity $key]} continue
        lappend scores [list [expr {double($count) / [dict get $capacity $key]}] $key]
    }
    set scores [lsort -real -decreasing -index 0 $scores]
    set hot [lrange $scores 0 [expr {int([llength $scores] * $share) - 1}]]

    set padded 0
    foreach entry $hot {
        lassign $entry score key
        set room [expr {int($max_fill * [dict get $capacity $key]) - [dict get $used $key]}]
        foreach member [lsort -real -decreasing -index 0 [dict get $members $key]] {
            if {$room < 2} break
            set inst [lindex $member 2]
            odb::dbIntProperty_create $inst pin_padding 1
            incr room -2
            incr padded
        }
    }
    set threshold [expr {[llength $hot] ? [lindex $hot end 0] : 0}]
    utl::info FLW 60 [format "%d cells padded in %d of %d bins, pin utilization %.3f to %.3f" \
        $padded [llength $hot] [llength $scores] $threshold [lindex $scores 0 0]]
    apply_pin_padding
}

# Padding chosen by pad_pin_dense_bins, for this session's legalizer
proc apply_pin_padding {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbIntProperty_find $inst pin_padding] ne "NULL"} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left 1 -right 1
    }
    utl::info FLW 61 "[llength $names] cells keep one site of padding on each side"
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
# Detailed route
# ============================================================================

# A call on a partly routed database stopped three minutes in on pins
# without an access point (DRT-1231, seven register D pins), on nets that
# the call had not touched (runs/slice_closure.rst), and rev B's route did
# so in its third pass on a scan enable pin. The wires of every signal net
# on those pins' instances are taken off and the call runs again.
proc route_with_access_retry {passes report} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter [expr {$passes - 1}]} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error $message
        }
        set block [ord::get_db_block]
        set cleared 0
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                utl::error FLW 102 "no instance for $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        utl::warn FLW 103 "DRT-1231 on [expr {[llength $pins] / 2}] pins: wires of $cleared nets taken off, call run again"
    }
    utl::error FLW 104 "detailed route still stops on pins without an access point after $attempt attempts"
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
