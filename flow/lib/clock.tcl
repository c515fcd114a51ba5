# ----------------------------------------------------------------------------
# clock.tcl : macro clock pins around the tree builder
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# Clock pins of the named macros, taken off their nets: {instance pin net}
proc detach_macro_clocks {masters} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list $inst [[$iterm getMTerm] getName] $net]
            $iterm disconnect
        }
    }
    utl::info FLW 50 "[llength $detached] macro clock pins held off the tree"
    return $detached
}

# The net above a tree's buffers and delay buffers: the clock net that the
# tree builder was given
proc tree_root_of {net} {
    for {set depth 0} {$depth < 10000} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Each macro clock pin joins the output of the nearest tree buffer below its
# own clock net that drives registers or clock gates, so that it stays on
# the same gating and near the registers' insertion delay
proc attach_macro_clocks {detached buffer_master} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|ICG)} [[[$sink getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} continue
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $net [[tree_root_of $net] getId]]
    }
    if {![llength $leaves]} {
        utl::error FLW 51 "no tree buffer drives registers"
    }
    foreach entry $detached {
        lassign $entry inst pin clock_net
        set clock [$clock_net getId]
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found px py
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf x y net source
            if {$source ne $clock} continue
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 53 "no tree buffer below [$clock_net getName] for [$inst getName]"
        }

        # A buffer of its own beside the pin keeps the long leaf wire off
        # the macro's clock slew
        set block [ord::get_db_block]
        set name clkbuf_macro_[$inst getId]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        utl::info FLW 52 [format "%s/%s behind its own buffer on %s, %.1f um from the tree buffer" [$inst getName] $pin \
            [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
}

# Leaf nets of the built tree: the output nets of tree buffers that drive
# registers and no further tree buffer, {x y net root}
proc leaf_nets_of {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        set buffers 0
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set master [[[$sink getInst] getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master]} { incr registers } elseif {[regexp {^(clkbuf|delaybuf)} [[$sink getInst] getName]]} { incr buffers }
        }
        if {$registers > 0 && $buffers == 0} {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net [[tree_root_of $net] getId]]
        }
    }
    return $leaves
}

# The tree builder hangs a register on an upper tree net at times (lane 0's
# rst_reg at 145 ps of clock slew, 95 um from the net's driver, on a net that
# also fed 12 leaf buffers): each such register moves to the nearest leaf
# net of the same root. Where that leaf lies more than max_distance um away
# (rst_reg then hung on a leaf 100 um off, at 87.6 ps of slew at TT,
# runs/slice_closure.rst), the register gets a leaf buffer of its own beside
# it on the upper net instead.
proc rehang_stray_registers {{max_distance 30.0} {buffer_master BUFx8_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set leaves [leaf_nets_of $block]
    set limit [expr {$max_distance * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster $buffer_master]
    set moved 0
    set own 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set strays {}
        set buffers 0
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set master_name [[[$sink getInst] getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master_name]} { lappend strays $sink } elseif {[regexp {^(clkbuf|delaybuf)} [[$sink getInst] getName]]} { incr buffers }
        }
        if {$buffers == 0 || ![llength $strays]} continue
        set root [[tree_root_of $net] getId]
        foreach sink $strays {
            lassign [$sink getAvgXY] found px py
            set best ""
            foreach leaf $leaves {
                lassign $leaf x y leaf_net source
                if {$source ne $root} continue
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            if {$best ne "" && $best_distance <= $limit} {
                $sink disconnect
                $sink connect $best
                incr moved
                continue
            }
            set name clkbuf_stray_$own
            set buffer [odb::dbInst_create $block $master $name]
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            $sink disconnect
            $sink connect $leaf_net
            [$buffer findITerm Y] connect $leaf_net
            $buffer setLocation {*}[[$sink getInst] getLocation]
            $buffer setPlacementStatus PLACED
            incr own
        }
    }
    utl::info FLW 84 "$moved registers moved from upper tree nets to their nearest leaf net, $own given a leaf buffer of their own"
}

# The tree builder left the sequencer's gated branch with two BUFx24 nets
# of 14 and 15 leaf buffers over 150 to 170 um, and the routed leaf inputs
# reached 221 ps at SS, beyond any size of their driver. A tree net with
# more than max_loads loads over more than max_span um (half perimeter) is
# split by halves along its longer side into groups of at most max_loads,
# each driven by a copy of its driver at the group's centre, on the
# driver's own input net, so that the branch keeps its depth.
proc split_wide_clock_nets {max_loads max_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
        if {[llength $loads] <= $max_loads} continue
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) <= $max_span * $dbu} continue
        lappend wide [list $net $driver $loads]
    }

    set copies 0
    foreach entry $wide {
        lassign $entry net driver loads
        set groups [split_by_halves $loads $max_loads]
        set input [[$driver findITerm A] getNet]
        set index 0
        foreach group $groups {
            lassign [group_centre $group] x y
            if {$index == 0} {
                set buffer $driver
            } else {
                set name [$driver getName]_split$index
                set buffer [odb::dbInst_create $block [$driver getMaster] $name]
                set group_net [odb::dbNet_create $block ${name}_net]
                $group_net setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $group_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr copies
            }
            $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            incr index
        }
    }
    utl::info FLW 111 "[llength $wide] wide tree nets split, $copies driver copies added"
    return $copies
}

# Pins split in halves along the longer side of their box until each part
# holds at most max pins
proc split_by_halves {iterms max} {
    if {[llength $iterms] <= $max} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
    set high [lmap point [lrange $sorted $half end] { lindex $point 2 }]
    return [concat [split_by_halves $low $max] [split_by_halves $high $max]]
}

proc group_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $iterms]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Tree buffers whose sinks see more than the target slew are sized up one
# step, a round at a time: the upper levels of the slice's tree drove their
# leaf buffers at up to 256 ps
proc size_clock_buffers {target rounds} {
    set ladder {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set this_round 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set index [lsearch $ladder $master]
            if {$index < 0 || $index == [llength $ladder] - 1} continue
            set slew 0.0
            foreach sink [[[$inst findITerm Y] getNet] getITerms] {
                if {[$sink isOutputSignal]} continue
                set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {$slew <= $target} continue
            $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
            incr this_round
        }
        incr sized $this_round
        if {$this_round == 0} break
        estimate_parasitics -placement
    }
    utl::info FLW 85 "$sized clock buffers sized up for a sink slew of at most $target ps"
}

proc report_clock_tree {report_dir} {
    file mkdir $report_dir
    set path $report_dir/clock_tree.rpt
    report_clock_skew -digits 1 > $path
    report_clock_latency -digits 1 >> $path
    report_clock_properties >> $path
}

# The mean rise arrival at the registers' clock pins of one clock, with the
# tree propagated
proc mean_register_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(SDFH|DFF)} $cell]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# A macro's clock buffer gets more buffers ahead of it, a round at a time,
# until the macro's clock pin is within the tolerance of the registers'
# mean latency
proc balance_macro_clocks {clock buffer_master tolerance {max_stages 12}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set target [mean_register_latency $clock]

    # Macro clock pins and the head of each one's buffer chain
    set chains {}
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_macro_* [$buffer getName]]} continue
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[$iterm getInst] getId] != [$buffer getId]} {
                set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[clock_source_of_net [[$buffer findITerm A] getNet]] ne $clock} continue
        dict set chains $pin_name [list $buffer $buffer 0]
    }

    # A macro whose leaf lies far off came in up to 80 ps after the mean:
    # its buffer hangs one tree level higher. Two levels up, its wire on a
    # BUFx8 trunk made half of the ungated tree 20 ps later.
    dict for {pin_name chain} $chains {
        set buffer [lindex $chain 0]
        for {set level 0} {$level < 1} {incr level} {
            if {[get_property [get_pins $pin_name] arrival_max_rise] <= $target + $tolerance} break
            set upper [[$buffer findITerm A] getNet]
            set parent ""
            foreach iterm [$upper getITerms] {
                if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
            }
            if {$parent eq "" || ![regexp {^(clkbuf|delaybuf)} [$parent getName]]} break
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$parent findITerm A] getNet]
            estimate_parasitics -placement
            utl::info FLW 113 [format "%s: buffer moved above %s, %.1f ps" $pin_name [$parent getName] \
                [get_property [get_pins $pin_name] arrival_max_rise]]
        }
    }

    for {set round 0} {$round < $max_stages} {incr round} {
        set added 0
        dict for {pin_name chain} $chains {
            lassign $chain buffer head stages
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            if {$arrival >= $target - $tolerance} continue
            set name [$buffer getName]_delay$stages
            set delay [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set input [[$head findITerm A] getNet]
            [$head findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $net
            [$head findITerm A] connect $net
            $delay setLocation {*}[$head getLocation]
            $delay setPlacementStatus PLACED
            dict set chains $pin_name [list $buffer $delay [expr {$stages + 1}]]
            incr added
        }
        if {$added == 0} break
        estimate_parasitics -placement
    }
    dict for {pin_name chain} $chains {
        utl::info FLW 54 [format "%s: %d delay buffers, %.1f ps against a register mean of %.1f ps" \
            $pin_name [lindex $chain 2] [get_property [get_pins $pin_name] arrival_max_rise] $target]
    }
}

# ============================================================================
# Port registers against the registers' mean latency
# ============================================================================

# Flops next to the ports: those whose D pin an input port reaches through
# buffers and inverters only, and those whose output reaches an output port
# so. Clock, enable and reset ports are left out by name.
proc port_register_clock_pins {skip_ports {directions {INPUT OUTPUT}} {max_depth 6}} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skip 0
        foreach pattern $skip_ports {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set direction [$bterm getIoType]
        if {$direction ni $directions} continue
        set input [expr {$direction eq "INPUT"}]
        set frontier [list $net]
        for {set depth 0} {$depth < $max_depth && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set output [$iterm isOutputSignal]
                    if {$input == $output} continue
                    if {[regexp {^(SDFH|DFF)} $master]} {
                        dict set found [$inst getName]/CLK 1
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] != $input} continue
                            if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict keys $found]
}

# Port registers of one direction by the tree buffer that drives them:
# leaf buffer name -> clock pins
proc port_register_leaves {clock skip_ports directions} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin_name [port_register_clock_pins $skip_ports $directions] {
        set iterm [[$block findInst [file dirname $pin_name]] findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
        if {[clock_source_of_net $net] ne $clock} continue
        dict lappend leaves [$driver getName] $pin_name
    }
    return $leaves
}

proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin_name $pins {
        set sum [expr {$sum + [get_property [get_pins $pin_name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The port budgets count from the registers' mean clock arrival, with a 5%
# derate on the reference and on the register's clock and no common path
# between them. At the mean, an input path needed about 41 ps of hold delay
# at FF, and each ps of it cost 3.4 ps of setup at SS, while a register
# clocked x ps earlier at FF gives up only about 1.7 x ps at SS
# (runs/slice_rebuild.rst). Each leaf buffer whose port registers arrive,
# on average, more than tolerance before the target (the mean plus offset,
# negative for inputs) gets delay buffers ahead of it, one a round, and
# later leaves are left as the tree built them.
proc balance_port_registers {clock skip_ports directions offset buffer_master tolerance {max_stages 4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set mean [mean_register_latency $clock]
    set target [expr {$mean + $offset}]
    set leaves [port_register_leaves $clock $skip_ports $directions]

    set added 0
    set heads {}
    for {set round 0} {$round < $max_stages} {incr round} {
        set this_round 0
        dict for {leaf pins} $leaves {
            if {[mean_pin_arrival $pins] >= $target - $tolerance} continue
            set head [expr {[dict exists $heads $leaf] ? [dict get $heads $leaf] : [$block findInst $leaf]}]
            set name ${leaf}_[string tolower [join $directions _]]_delay$round
            set delay [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set input [[$head findITerm A] getNet]
            [$head findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $net
            [$head findITerm A] connect $net
            $delay setLocation {*}[$head getLocation]
            $delay setPlacementStatus PLACED
            dict set heads $leaf $delay
            incr this_round
        }
        incr added $this_round
        if {$this_round == 0} break
        estimate_parasitics -placement
    }

    set early 0.0
    set late 0.0
    set first 1
    set count 0
    dict for {leaf pins} $leaves {
        foreach pin_name $pins {
            set arrival [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $mean}]
            if {$first} {
                set early $arrival
                set late $arrival
                set first 0
            }
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
            incr count
        }
    }
    utl::info FLW 110 [format "%s: %d port registers on %d leaves, %d delay buffers: %+.1f to %+.1f ps about a register mean of %.1f ps, target %+.1f" \
        [join $directions /] $count [dict size $leaves] $added $early $late $mean $offset]
    return $added
}

# Hardened blocks carry their own tree, so their clock pins join the output
# of the root buffer through a buffer of their own, early enough that the
# block's insertion delay lands its registers near the top's
proc attach_block_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry inst pin clock_net
        set root ""
        foreach iterm [$clock_net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
                set root [[$load findITerm Y] getNet]
            }
        }
        if {$root eq ""} {
            utl::error FLW 55 "no root buffer on [$clock_net getName] for [$inst getName]"
        }
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found px py
        set name clkbuf_block_[$inst getId]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        utl::info FLW 56 "[$inst getName]/$pin on [$root getName] behind its own buffer"
    }
}
