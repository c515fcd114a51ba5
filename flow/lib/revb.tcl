# ----------------------------------------------------------------------------
# revb.tcl : rev B timing ECO steps shared by both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/flow.tcl

# ============================================================================
# Scenes
# ============================================================================

# Standard-cell, macro and block Liberty of each corner, read once; returns
# {corner files}. A macro with a typical view only reads the same file at
# every corner.
proc read_corner_liberty {corners macros {block_libs {}}} {
    suppress_message STA 1212
    # The fast corner's files carry a few arcs that the slow ones lack
    # (HAxp5, XOR2, XNOR2); each corner is timed from its own files
    suppress_message STA 1111
    suppress_message STA 1140
    set files [dict create]
    foreach corner $corners {
        set libs [concat [kit_liberty $corner] [macro_liberty $macros]]
        dict for {name views} $block_libs {
            lappend libs [dict get $views $corner]
        }
        foreach lib $libs {
            read_liberty $lib
        }
        dict set files $corner $libs
    }
    return $files
}

# One scene for each mode and corner, all on the extracted parasitics. The
# port budgets' helper records referenced input delays for the whole
# session, and each mode sets its own: the record is cleared before each
# mode's SDC.
proc define_mode_scenes {sdcs liberty spef_name} {
    dict for {mode sdc} $sdcs {
        set_mode $mode
        dict for {corner files} $liberty {
            define_scene ${mode}_$corner -mode $mode -liberty $files -spef $spef_name
        }
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        read_constraints $sdc
    }
}

# ============================================================================
# Reports
# ============================================================================

# Worst setup and hold slack, hold misses and slew misses in each scene
proc report_scenes {stage report_dir} {
    file mkdir $report_dir
    set path $report_dir/$stage.scenes.rpt
    set out [open $path w]
    foreach name [get_scenes *] {
        set scene [sta::find_scene $name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set slews [scan_slew_misses $name]
        lassign $slews count worst
        set line [format "%-10s %-9s setup %8.1f ps  hold %8.1f ps  slew misses %6d  worst slew slack %8.1f ps" \
            $stage $name $setup $hold $count $worst]
        puts $out $line
        utl::info FLW 80 $line
    }
    close $out
    report_worst_slack -max -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_tns -max -digits 1 >> $path
    report_tns -min -digits 1 >> $path
    report_check_types -max_slew -violators -digits 1 >> $path
}

# {count worst} of the slew misses that the timer lists in one scene
proc scan_slew_misses {scene} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set count 0
    set worst 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            incr count
            set worst [expr {min($worst, $slack)}]
        }
    }
    return [list $count $worst]
}

# ============================================================================
# Changed cells
# ============================================================================

# {name {master x y orient}} of every instance
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Instances that are new, resized, moved or turned since the record
proc changed_cells {places} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $places $name] || [dict get $places $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalization in two passes. New cells go first, with every rev A cell
# locked, to the nearest free site within the wide reach; resized cells then
# move within the narrow reach, all else locked. A single pass at the narrow
# reach left 969 of the top's new buffers unplaced (DPL-0036). A resized
# cell that finds no site within the narrow reach takes its rev A master and
# place back, and the second pass runs again without it until it passes.
proc legalize_changed {places wide narrow} {
    set block [ord::get_db_block]
    set fresh {}
    set resized {}
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend fresh $inst
        } elseif {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } else {
            lappend kept $inst
        }
    }
    foreach inst [concat $kept $resized] {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $wide
    foreach inst $resized {
        $inst setPlacementStatus PLACED
    }
    foreach inst $fresh {
        $inst setPlacementStatus LOCKED
    }

    set restored 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_placement -max_displacement $narrow} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set names [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $log]
        if {![llength $names]} {
            error $message
        }
        foreach {- name} $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $places $name]} {
                error "$name found no site and has no rev A place: $message"
            }
            lassign [dict get $places $name] master x y orient
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend kept $inst
            incr restored
        }
    }
    if {$restored} {
        utl::warn FLW 85 "$restored resized cells found no site within reach and keep their rev A master"
    }
    foreach inst [concat $kept $fresh] {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Signal nets on the given instances lose their wires, so that the router
# connects them again
proc destroy_net_wires {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set taken 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    return $taken
}

# Names of the changed instances, one a line, for the route session
proc write_cell_names {insts path} {
    set out [open $path w]
    foreach inst $insts {
        puts $out [$inst getName]
    }
    close $out
}

proc read_cells {path} {
    set block [ord::get_db_block]
    set insts {}
    set in [open $path]
    foreach name [split [string trim [read $in]] "\n"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    close $in
    return $insts
}

# Instances whose outline lies within the margin (um) of one of the given
# ones, found through a grid of 10 um bins
proc neighbours {insts margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bin   [expr {10 * $dbu}]
    set grow  [expr {round($margin * $dbu)}]
    set bins [dict create]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $other
    }
    set found [dict create]
    foreach inst $insts {
        set box  [$inst getBBox]
        set xMin [expr {[$box xMin] - $grow}]
        set yMin [expr {[$box yMin] - $grow}]
        set xMax [expr {[$box xMax] + $grow}]
        set yMax [expr {[$box yMax] + $grow}]
        for {set i [expr {$xMin / $bin - 1}]} {$i <= $xMax / $bin} {incr i} {
            for {set j [expr {$yMin / $bin - 1}]} {$j <= $yMax / $bin} {incr j} {
                if {![dict exists $bins $i,$j]} continue
                foreach other [dict get $bins $i,$j] {
                    set near [$other getBBox]
                    if {[$near xMax] < $xMin || [$near xMin] > $xMax || [$near yMax] < $yMin || [$near yMin] > $yMax} continue
                    dict set found [$other getName] $other
                }
            }
        }
    }
    return [dict values $found]
}

# ============================================================================
# Route and files of an ECO
# ============================================================================

# Signal nets named in the router's violation report lose their wires
proc clear_violation_nets {report} {
    set block [ord::get_db_block]
    set in [open $report]
    set text [read $in]
    close $in
    set names [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    set taken 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    if {$taken == 0} {
        utl::error FLW 124 "no signal net with wires in $report"
    }
    return $taken
}

# Fill, the database, DEF and netlist in place of rev A's, extraction and
# the timing of every scene on the new parasitics
proc finish_eco {build_dir report_dir sdcs liberty} {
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
    read_spef -name eco $build_dir/6_final.spef
    define_mode_scenes $sdcs $liberty eco
    report_scenes eco_final $report_dir
    set path $report_dir/eco_final.endpoints.rpt
    report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 > $path
    report_checks -path_delay min -format end -group_path_count 40 -endpoint_path_count 1 >> $path
    log_step extract
}
