# ----------------------------------------------------------------------------
# trunk.tcl : irc_top clock trunk, hub taps and slice feeds
# ----------------------------------------------------------------------------

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc new_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# ============================================================================
# Matched chains
# ============================================================================

# A chain of buffers from (x0, y0) to (x1, y1), first north or south and
# then east or west, the first at the start, the last at the end and the
# rest evenly spaced between, so that the net that feeds the chain stays
# short
proc clock_chain {prefix master stages x0 y0 x1 y1 input} {
    set vertical [expr {abs($y1 - $y0)}]
    set length [expr {$vertical + abs($x1 - $x0)}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$stages > 1 ? $length * ($stage - 1) / double($stages - 1) : $length}]
        if {$along <= $vertical} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set y $y1
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
        }
        set inst [new_clock_buffer ${prefix}_$stage $master $x $y $net]
        set net [output_net $inst]
    }
    return $inst
}

# ============================================================================
# Hub taps
# ============================================================================

# The top's registers and clock gates lie in the hub strip along the south
# edge. The port net's loads are split into bands of band_um along x, and in
# each band into registers and clock gates: each group gets a tap buffer at
# the centre of its loads, fed by a chain of its own from a root buffer
# beside the clock pin. The registers' taps and the gates' taps are then
# delayed apart (balance_hub), since a gate and its branch lie about 100 ps
# behind a register on the same tap.
proc build_hub_trunk {port_net hub chain_master band_um spacing_um} {
    lassign [$hub getLocation] port_x port_y
    set port_x [expr {$port_x / 1000.0}]
    set port_y [expr {$port_y / 1000.0}]
    set groups {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] || [string match clktrunk_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
        dict lappend groups [list [expr {int($x / 1000.0 / $band_um)}] $kind] $iterm
    }

    set root_net [output_net $hub]
    set taps {}
    foreach group [lsort -index 0 -integer [dict keys $groups]] {
        lassign $group band kind
        set loads [dict get $groups $group]
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x / 1000.0}]
            set sy [expr {$sy + $y / 1000.0}]
        }
        set tx [expr {$sx / [llength $loads]}]
        set ty [expr {$sy / [llength $loads]}]
        set length [expr {abs($tx - $port_x) + abs($ty - $port_y)}]
        set stages [expr {int(ceil($length / $spacing_um)) + 1}]
        set tap [clock_chain clktrunk_${kind}$band $chain_master $stages $port_x $port_y $tx $ty $root_net]
        set tap_net [output_net $tap]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend taps [list $tap $kind]
        utl::info FLW 120 [format "band %d %s: tap at (%.1f, %.1f), %d loads" $band $kind $tx $ty [llength $loads]]
    }
    return $taps
}

# The root buffer beside the clock pin, alone on the port's net, and the
# head of the hub's branches on its output
proc build_clock_root {clock_port root_master hub_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 1.0}]
    set root [new_clock_buffer clktrunk_root $root_master $x $y $port_net]
    set hub [new_clock_buffer clktrunk_hub $hub_master $x [expr {$y + 1.0}] [output_net $root]]
    return [list $root $hub]
}

# The nets of the clock gates that the given nets feed
proc gated_nets_below {nets} {
    set gated {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk ne "NULL"} { lappend gated $gclk }
        }
    }
    return $gated
}

# ============================================================================
# Slice feeds
# ============================================================================

# Each slice's clock pin gets a chain of BUFx24 stages, at most spacing_um
# apart, from the root to the hub's north edge under the pin, and a buffer
# beside the pin. The north slices' pins face the row channel, so their last
# stage drives the wire across the south slice on M7.
proc build_slice_feeds {detached root chain_master pin_master spacing_um hub_top} {
    set root_net [output_net $root]
    lassign [$root getLocation] rx ry
    set rx [expr {$rx / 1000.0}]
    set ry [expr {$ry / 1000.0}]
    set feeds {}
    foreach entry $detached {
        lassign $entry inst pin clock_net
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found px py
        set px [expr {$px / 1000.0}]
        set py [expr {$py / 1000.0}]
        set length [expr {abs($px - $rx) + abs($hub_top - $ry)}]
        set stages [expr {int(ceil($length / $spacing_um)) + 1}]
        set name clktrunk_[$inst getName]
        set last [clock_chain $name $chain_master $stages $rx $ry $px $hub_top $root_net]
        set buffer [new_clock_buffer ${name}_pin $pin_master $px [expr {$py - 1.5}] [output_net $last]]
        $iterm connect [output_net $buffer]
        lappend feeds [list $buffer [$inst getName]/$pin]
        utl::info FLW 121 [format "%s/%s: %d stages from the root and a buffer at the pin" [$inst getName] $pin $stages]
    }
    return $feeds
}

# ============================================================================
# Balance
# ============================================================================

# A delay buffer ahead of inst, at its place: returns the new buffer
proc delay_ahead {inst master name {pin A}} {
    set block [ord::get_db_block]
    set input [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$inst findITerm $pin] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    return $delay
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFF)} $master]} {
                    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[regexp {^BUF} $master]} {
                    lappend next [output_net $inst]
                } elseif {[string match ICG* $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Clock gates below a net, through buffers
proc gates_below {net} {
    set gates {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    lappend gates $inst
                } elseif {[regexp {^BUF} $master]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set frontier $next
    }
    return $gates
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# Each head (a buffer) whose registers arrive, on average, more than
# tolerance before the target gets delay buffers ahead of it, one a round.
# heads: {head_inst pins}. Returns the number of delay buffers.
proc pad_heads {heads target tolerance master tag max_stages} {
    set added 0
    set top {}
    for {set round 0} {$round < $max_stages} {incr round} {
        set this_round 0
        foreach entry $heads {
            lassign $entry head pins pin
            set key [$head getName]
            if {[mean_arrival $pins] >= $target - $tolerance} continue
            if {[dict exists $top $key]} {
                set first [dict get $top $key]
                set pin A
            } else {
                set first $head
                if {$pin eq ""} { set pin A }
            }
            dict set top $key [delay_ahead $first $master ${key}_${tag}$round $pin]
            incr this_round
        }
        incr added $this_round
        if {$this_round == 0} break
        estimate_parasitics -placement
    }
    return $added
}

# Leaf buffers below the given nets (tree buffers that drive registers),
# each with its registers' clock pins
proc leaf_heads {nets} {
    set heads {}
    set frontier $nets
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            set pins {}
            set driver ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFF)} $master]} {
                    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[regexp {^BUF} $master]} {
                    lappend next [output_net $inst]
                } elseif {[string match ICG* $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
            if {[llength $pins] && $driver ne "" && [string match clkbuf* [$driver getName]]} {
                lappend heads [list $driver $pins A]
            }
        }
        set frontier $next
    }
    return $heads
}

proc arrival_spread {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# The hub's branches (each band's register tap, each clock gate) are delayed
# to the latest of them, or to the slices' registers where those come later,
# then the leaves within each branch, and last the slices' pins, to the
# target less the slices' own insertion delay.
proc balance_hub {hub taps feeds block_latency hub_master master tolerance} {
    estimate_parasitics -placement
    set branches {}
    foreach tap $taps {
        lassign $tap inst kind
        set net [output_net $inst]
        if {$kind eq "flops"} {
            lappend branches [list $inst [registers_below $net] A]
            continue
        }
        foreach gate [gates_below $net] {
            set pins [registers_below [[$gate findITerm GCLK] getNet]]
            if {[llength $pins]} { lappend branches [list $gate $pins CLK] }
        }
    }
    set target 0.0
    foreach branch $branches {
        set target [expr {max($target, [mean_arrival [lindex $branch 1]])}]
    }
    foreach feed $feeds {
        set target [expr {max($target, [mean_arrival [list [lindex $feed 1]]] + $block_latency)}]
    }
    # The whole hub comes later by stages on its common head, so that its
    # latest branch meets the target, and the branches then by their own
    set latest 0.0
    foreach branch $branches {
        set latest [expr {max($latest, [mean_arrival [lindex $branch 1]])}]
    }
    set all_pins [concat {*}[lmap branch $branches { lindex $branch 1 }]]
    set offset [expr {$latest - [mean_arrival $all_pins]}]
    set added [pad_heads [list [list $hub $all_pins A]] [expr {$target - $offset}] $tolerance $hub_master hubdelay 32]
    utl::info FLW 125 [format "hub head: %d stages, latest branch %.1f ps before" $added $latest]

    set added [pad_heads $branches $target $tolerance $master pad 16]
    utl::info FLW 122 [format "%d branches to %.1f ps: %d delay buffers" [llength $branches] $target $added]

    set leaves [leaf_heads [lmap tap $taps { output_net [lindex $tap 0] }]]
    set added [pad_heads $leaves $target $tolerance $master leafpad 8]
    utl::info FLW 123 [format "%d leaves to %.1f ps: %d delay buffers" [llength $leaves] $target $added]

    set pin_target [expr {$target - $block_latency}]
    set heads [lmap feed $feeds { list [lindex $feed 0] [list [lindex $feed 1]] A }]
    set added [pad_heads $heads $pin_target $tolerance $master pad 16]
    foreach feed $feeds {
        utl::info FLW 124 [format "%s at %.1f ps, target %.1f" [lindex $feed 1] [mean_arrival [list [lindex $feed 1]]] $pin_target]
    }
    return $target
}

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM's clock buffer moves up the tree through plain buffers, one level
# at a time: from the output of the buffer that drives its input net to that
# buffer's input. It stops at a clock gate or the root, so the SRAM stays on
# its own gating.
proc hoist_macro_clocks {levels} {
    set block [ord::get_db_block]
    set moved 0
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_macro_* [$buffer getName]]} continue
        set input [$buffer findITerm A]
        set done 0
        for {set level 0} {$level < $levels} {incr level} {
            set net [$input getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set upper [[$driver findITerm A] getNet]
            if {$upper eq "NULL"} break
            $input disconnect
            $input connect $upper
            incr done
        }
        if {$done != $levels} {
            utl::warn FLW 80 "[$buffer getName] moved up $done of $levels tree levels"
        }
        incr moved $done
        utl::info FLW 81 "[$buffer getName] on [[$input getNet] getName], $done levels up"
    }
    if {$moved == 0} {
        utl::error FLW 82 "no SRAM clock buffer moved up the tree"
    }
}
