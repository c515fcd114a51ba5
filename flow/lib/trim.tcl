# ----------------------------------------------------------------------------
# trim.tcl : threshold-flavour trim of a routed database
# ----------------------------------------------------------------------------
#
# The kit's R, L and SL flavours of a cell share its footprint and pin
# shapes, so swapping one for another keeps the route as it is. A trim
# swaps the cells on a missed path to the next flavour that moves its slack
# the right way, one cell at a time, and keeps a swap only if the endpoint
# gains and the paths of the other kind through the cell stay above a floor.
# Times are in ps.

set ::trim_ladder {R L SL}

# The next faster or slower flavour of a master, or "" at the ladder's end
proc flavour_step {master direction} {
    if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    set index [lsearch $::trim_ladder $flavour]
    incr index [expr {$direction eq "faster" ? 1 : -1}]
    if {$index < 0 || $index >= [llength $::trim_ladder]} {
        return ""
    }
    set name ${base}_[lindex $::trim_ladder $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# The pin or the port of a name that the timer gives an endpoint
proc trim_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    return $pin
}

# Worst slack (ps) of the paths of one kind (max or min) through or to pins
proc trim_slack {kind where pins} {
    set ends [find_timing_paths -path_delay $kind -$where $pins -group_path_count 1 -endpoint_path_count 1]
    set worst 1e6
    foreach end $ends {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

# Instances on the data path of a path end: its combinational cells from the
# endpoint back, then the capture and the launch register. The path's pins
# run from the endpoint to the startpoint and on into the launch clock,
# where the walk stops. Clock gates and macros are left out.
proc trim_path_cells {end} {
    set cells {}
    set registers {}
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set net [$pin net]
        if {$net ne "NULL" && $net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} break
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
        if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master]} {
            if {[lsearch -exact $registers $inst] < 0} {
                lappend registers $inst
            }
        } elseif {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return [concat $cells $registers]
}

# Output pins of an instance, as STA pins
proc trim_outputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# One trim: kind max speeds up the cells of setup misses and guards hold,
# kind min slows down the cells of hold misses and guards setup. Endpoints
# with slack under target are worked on, a swap is kept if the endpoint's
# slack grows by at least 0.2 ps and the other kind's slack through the
# cell stays at or above floor (or above what it was, if that was lower).
# Returns the number of swaps kept.
proc trim_flavours {kind target floor {rounds 4}} {
    set direction [expr {$kind eq "max" ? "faster" : "slower"}]
    set guard     [expr {$kind eq "max" ? "min" : "max"}]
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target]
        set names {}
        foreach end $ends {
            lappend names [get_full_name [[$end path] pin]] [trim_path_cells $end]
        }
        set kept_round 0
        foreach {endpoint insts} $names {
            set pin [trim_endpoint $endpoint]
            set slack [trim_slack $kind to $pin]
            foreach inst $insts {
                if {$slack >= $target} break
                set name [$inst getName]
                if {[dict exists $tried $name]} continue
                set old [[$inst getMaster] getName]
                set new [flavour_step $old $direction]
                if {$new eq ""} continue
                set outputs [trim_outputs $inst]
                if {![llength $outputs]} continue
                set guard_before [trim_slack $guard through $outputs]
                $inst swapMaster [[ord::get_db] findMaster $new]
                set after [trim_slack $kind to $pin]
                set guard_after [trim_slack $guard through $outputs]
                if {$after >= $slack + 0.2 && $guard_after >= min($floor, $guard_before)} {
                    utl::info FLW 130 [format "%s %s -> %s: %s %.1f -> %.1f ps, %s through it %.1f -> %.1f ps" \
                        $name $old $new $endpoint $slack $after $guard $guard_before $guard_after]
                    set slack $after
                    incr kept
                    incr kept_round
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $old]
                    dict set tried $name 1
                }
            }
        }
        if {$kept_round == 0} break
    }
    return $kept
}

# Useful skew at the leaves: where a miss is left that no flavour swap on its
# path mends, the leaf buffer that clocks its capture register or macro takes the
# next flavour that moves the capture edge the right way (slower for setup,
# faster for hold). The swap stays if the endpoint gains and, over all the
# leaf's registers, the other kind's slack at their inputs and the same
# kind's slack through their outputs stay at or above floor (or at what they
# were, if lower), if need be after a flavour trim of the other kind on the
# paths that the swap pushed under the floor. Returns the number of leaves
# swapped.
proc trim_leaves {kind target floor} {
    set direction [expr {$kind eq "max" ? "slower" : "faster"}]
    set guard     [expr {$kind eq "max" ? "min" : "max"}]
    set leaves [dict create]
    foreach end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $target] {
        set pin [[$end path] pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set clock "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock $iterm
            }
        }
        if {$clock eq "NULL"} continue
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] [get_full_name $pin]
            }
        }
    }
    set swapped 0
    dict for {name endpoints} $leaves {
        set leaf [[ord::get_db_block] findInst $name]
        set old [[$leaf getMaster] getName]
        set new [flavour_step $old $direction]
        if {$new eq ""} continue
        set inputs {}
        set outputs {}
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            foreach pin [get_pins -quiet [$sink getName]/*] {
                if {[get_property $pin is_clock]} continue
                if {[get_property $pin direction] eq "input"} {
                    lappend inputs $pin
                } elseif {[get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                }
            }
        }
        set ends [lmap endpoint $endpoints {trim_endpoint $endpoint}]
        set slack_before [trim_slack $kind to $ends]
        set in_before    [trim_slack $guard to $inputs]
        set out_before   [trim_slack $kind through $outputs]
        $leaf swapMaster [[ord::get_db] findMaster $new]
        set slack_after [trim_slack $kind to $ends]
        set in_after    [trim_slack $guard to $inputs]
        set out_after   [trim_slack $kind through $outputs]
        if {$slack_after >= $slack_before + 0.2 && $in_after < min($floor, $in_before)} {
            # The registers whose inputs the swap left under the floor get a
            # flavour trim of their own paths first
            trim_flavours $guard $floor $floor 2
            set slack_after [trim_slack $kind to $ends]
            set in_after    [trim_slack $guard to $inputs]
            set out_after   [trim_slack $kind through $outputs]
        }
        if {$slack_after >= $slack_before + 0.2 && $in_after >= min($floor, $in_before) \
                && $out_after >= min($floor, $out_before)} {
            utl::info FLW 131 [format "leaf %s %s -> %s: %d endpoints %.1f -> %.1f ps, %s at its registers %.1f -> %.1f ps, %s through them %.1f -> %.1f ps" \
                $name $old $new [llength $endpoints] $slack_before $slack_after $guard $in_before $in_after \
                $kind $out_before $out_after]
            incr swapped
        } else {
            $leaf swapMaster [[ord::get_db] findMaster $old]
        }
    }
    return $swapped
}

# ============================================================================
# Buffer removal on setup misses
# ============================================================================

# Where a setup miss is left after the trims, one buffer of its path's chain
# goes: a buffer with a single load whose input net is not a port's, taken
# from the endpoint back. Its loads join its input net. The removal stays if
# the endpoint gains and hold at the endpoint stays at or above floor;
# otherwise the buffer is built again. Returns the names of the nets that
# need new wires.
proc remove_chain_buffers {target floor} {
    set block [ord::get_db_block]
    set touched [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target]
    set work {}
    foreach end $ends {
        lappend work [get_full_name [[$end path] pin]] [lmap inst [trim_path_cells $end] {$inst getName}]
    }
    foreach {endpoint names} $work {
        set pin [trim_endpoint $endpoint]
        set slack [trim_slack max to $pin]
        if {$slack >= $target} continue
        foreach name $names {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} continue
            set in  [[$buffer findITerm A] getNet]
            set out [[$buffer findITerm Y] getNet]
            if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
            set loads {}
            foreach iterm [$out getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} continue
            set hold_before [trim_slack min to $pin]
            set master [$buffer getMaster]
            set location [$buffer getLocation]
            set orient [$buffer getOrient]
            set out_name [$out getName]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $in
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            set after [trim_slack max to $pin]
            set hold_after [trim_slack min to $pin]
            if {$after >= $slack + 0.2 && $hold_after >= min($floor, $hold_before)} {
                utl::info FLW 132 [format "%s removed: %s %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
                    $name $endpoint $slack $after $hold_before $hold_after]
                dict set touched [$in getName] 1
                set slack $after
                break
            }
            # Built again, on a net of its own name, which then needs wires
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setOrient $orient
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block $out_name]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $in
            [$buffer findITerm Y] connect $out
            dict set touched $out_name 1
        }
    }
    return [dict keys $touched]
}

# Signal nets, by name, lose their wires; returns how many had any
proc destroy_named_wires {names} {
    set block [ord::get_db_block]
    set taken 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    return $taken
}

# Signal and clock nets of two or more pins that have no wires, by name
proc nets_without_wires {} {
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend bare [$net getName]
        }
    }
    return $bare
}

# Stops the session (FLW-0144) when a net of two or more pins has no wires:
# extraction would give it no parasitics and the GDS would leave it open
proc require_wires {} {
    set bare [nets_without_wires]
    if {[llength $bare]} {
        utl::error FLW 144 "[llength $bare] nets of two or more pins without wires, first [lrange $bare 0 4]"
    }
    utl::info FLW 145 "every net of two or more pins has wires"
}

# New cells go to the nearest free site within reach (um, {x y}), every
# other cell locked; returns the new cells
proc legalize_new {places reach} {
    set fresh {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend fresh $inst
        }
    }
    if {[llength $fresh]} {
        detailed_placement -max_displacement $reach
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $fresh
}

# ============================================================================
# Slew trim
# ============================================================================

# Pins that the timer lists over their slew limit, in any scene, by name
proc slew_miss_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# The driver of each signal net with a slew miss takes the next faster
# flavour, which drives harder, while hold through it stays at or above
# floor (or at what it was, if lower); a swap stays if the worst slew on
# the net falls by at least 0.5 ps. Returns the number of swaps kept.
proc trim_slews {floor {rounds 2}} {
    set block [ord::get_db_block]
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        foreach name [slew_miss_pins] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            set dbnet [sta::sta_to_db_net $net]
            if {[$dbnet getSigType] ne "SIGNAL"} continue
            foreach iterm [$dbnet getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] $dbnet
                }
            }
        }
        set kept_round 0
        dict for {name dbnet} $drivers {
            if {[dict exists $tried $name]} continue
            set inst [$block findInst $name]
            set old [[$inst getMaster] getName]
            set new [flavour_step $old faster]
            if {$new eq ""} continue
            set loads [get_pins -quiet -of_objects [get_nets [$dbnet getName]] -filter "direction==input"]
            set outputs [trim_outputs $inst]
            if {![llength $loads] || ![llength $outputs]} continue
            set slew_before [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
            set hold_before [trim_slack min through $outputs]
            $inst swapMaster [[ord::get_db] findMaster $new]
            set slew_after [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
            set hold_after [trim_slack min through $outputs]
            if {$slew_after <= $slew_before - 0.5 && $hold_after >= min($floor, $hold_before)} {
                incr kept
                incr kept_round
            } else {
                $inst swapMaster [[ord::get_db] findMaster $old]
                dict set tried $name 1
            }
        }
        utl::info FLW 133 "slew trim round [expr {$round + 1}]: $kept_round swaps kept, [llength [slew_miss_pins]] pins over their limit"
        if {$kept_round == 0} break
    }
    return $kept
}

# A data net with a pin still over its slew limit after the flavour trim
# gets a buffer of master that drives part of it. Where the net's driver
# (a cell's output or an input port) is over the limit itself, the load of
# the whole net is too large for it: the buffer stands beside the driver and
# takes every load. Otherwise the miss is the wire's RC to far loads: the
# buffer stands halfway between the driver and the centre of the loads over
# the limit, which it takes, so that each half of the wire sees a quarter of
# the RC. The ECO's full route lengthened two such nets of the fixed RTL's
# build beyond the repair's estimates: a 3-load net of an AND3x4 of the
# fastest flavour (loads at 189.4 and 188.1 ps at SS) and the port net of
# in_data[33] (152.4 ps at the port, 155.5 ps at its hold buffer)
# (runs/slice_fixed.rst section 13). The legalization places the buffers.
# Returns the new buffers.
proc buffer_slow_data_pins {master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach name [slew_miss_pins] {
        set pin [get_pins -quiet $name]
        set is_port 0
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
            set is_port 1
        }
        if {![llength $pin]} {
            utl::error FLW 152 "slew miss $name is neither a pin nor a port"
        }
        if {$is_port} {
            set dbnet [[$block findBTerm $name] getNet]
        } else {
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            set dbnet [sta::sta_to_db_net $net]
        }
        if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
        set key [$dbnet getName]
        if {![dict exists $nets $key]} {
            dict set nets $key [dict create net $dbnet driver_slow 0 slow {}]
        }
        if {$is_port} {
            if {[get_property $pin direction] eq "input"} {
                dict set nets $key driver_slow 1
            }
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            dict set nets $key driver_slow 1
        } else {
            dict set nets $key slow [linsert [dict get $nets $key slow] end $name]
        }
    }
    set buffers {}
    dict for {key entry} $nets {
        set net [dict get $entry net]
        set driver_slow [dict get $entry driver_slow]
        set slow_names [dict get $entry slow]
        # Driver place: the cell's origin or the port's first pin
        set driver_xy ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_xy [[$iterm getInst] getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$driver_xy eq ""} {
            utl::warn FLW 153 "$key has a slew miss but no driver: left as it is"
            continue
        }
        set moved {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set full [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$driver_slow || $full in $slow_names} {
                lappend moved $iterm
            }
        }
        if {![llength $moved]} continue
        lassign $driver_xy dx dy
        if {$driver_slow} {
            set x $dx
            set y $dy
        } else {
            set sx 0.0
            set sy 0.0
            foreach iterm $moved {
                lassign [[$iterm getInst] getLocation] lx ly
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
            }
            set x [expr {round(($dx + $sx / [llength $moved]) / 2)}]
            set y [expr {round(($dy + $sy / [llength $moved]) / 2)}]
        }
        set name slewbuf_eco_[llength $buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 154 [format "%s (%s): %d loads moved to %s at (%.1f, %.1f) um" $key \
            [expr {$driver_slow ? "driver over the limit" : "loads over the limit"}] [llength $moved] $name \
            [expr {$x / double($units)}] [expr {$y / double($units)}]]
        lappend buffers $buffer
    }
    return $buffers
}

# Cells whose nets need new wires after a trim: new cells, and cells whose
# master changed its size or that moved or turned. A flavour swap keeps
# size, place and pin shapes and is left out.
proc cells_needing_wires {places} {
    set db [ord::get_db]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend cells $inst
            continue
        }
        lassign [dict get $places $name] master x y orient
        set old [$db findMaster $master]
        set new [$inst getMaster]
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
                || [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend cells $inst
        }
    }
    return $cells
}
