# ----------------------------------------------------------------------------
# restitch.tcl : irc_top scan chain ordered by clock arrival after the tree
# ----------------------------------------------------------------------------

# The chain of the placement stage follows location only, so neighbours in
# the chain sit on different branches of the tree (clock gates, far leaves):
# after the first tree, 250 ps of arrival spread put hold misses of up to
# 247 ps on the scan inputs. Here the chain of one clock is ordered again with
# the tree built: the flops fall into bins of bin_ps by the late rise arrival
# at their clock pin, the bins run from the latest to the earliest arrival,
# and within a bin the flops follow bands of band_um, left to right and back.
# A flop then launches into one whose clock comes no later than its own, up to
# a bin's width, and the hops stay short inside each bin.
#
# The chain keeps its ends: the net that the scan_in port reaches (through
# any input buffer) feeds the first flop, and the load that leads to the
# scan_out port (an output buffer or the port) takes the last flop's QN net.
# Buffers left without a load when a scan input moves are removed.

proc chain_head_net {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    utl::error FLW 70 "no scan input found behind $port"
}

# The iterm or port that takes the chain's last QN net towards the port
proc chain_tail_load {block port} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set load  $bterm
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $load
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set load [$inst findITerm A]
        set net  [$load getNet]
    }
    utl::error FLW 71 "no scan flop found ahead of $port"
}

proc restitch_by_arrival {clock scan_in scan_out bin_ps band_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_um * $dbu)}]
    set head  [chain_head_net $block $scan_in]
    set tail  [chain_tail_load $block $scan_out]

    # Late rise arrival at each register clock pin, by instance name
    set arrival_of [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name [get_cells -of_objects $pin]]
        dict set arrival_of $name [get_property $pin arrival_max_rise]
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source_of [$inst findITerm CLK]] ne $clock} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $arrival_of $name]} {
            utl::error FLW 72 "no clock arrival at $name/CLK"
        }
        set arrival [dict get $arrival_of $name]
        if {![string is double -strict $arrival]} {
            utl::error FLW 72 "no clock arrival at $name/CLK ($arrival)"
        }
        lassign [$inst getLocation] x y
        lappend flops [list [expr {int(floor($arrival / $bin_ps))}] [expr {$y / $band}] $x $inst $arrival]
    }
    if {[llength $flops] == 0} {
        utl::error FLW 73 "no scan flop on $clock"
    }

    # Latest bin first; bands alternate direction inside a bin. The first
    # band runs from the end nearest the scan input pin, since in func mode
    # the pin keeps the estimator's input budget: from the far end, the path
    # to the first register missed it by 243.1 ps at the tree stage.
    set pin_box [[$block findBTerm $scan_in] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set bins [lsort -integer -decreasing -unique [lmap f $flops {lindex $f 0}]]
    set ordered {}
    foreach bin $bins {
        set members [lsearch -all -inline -integer -index 0 $flops $bin]
        set rows [lsort -integer -unique [lmap f $members {lindex $f 1}]]
        set flip 0
        if {$bin == [lindex $bins 0]} {
            set first_row [lsearch -all -inline -integer -index 1 $members [lindex $rows 0]]
            set xs [lmap f $first_row {lindex $f 2}]
            set nearer_high [expr {abs([tcl::mathfunc::max {*}$xs] - $pin_x) < abs([tcl::mathfunc::min {*}$xs] - $pin_x)}]
            set flip [expr {([lindex $rows 0] % 2) != $nearer_high}]
        }
        foreach row $rows {
            set in_row [lsearch -all -inline -integer -index 1 $members $row]
            set order [expr {($row + $flip) % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer $order -index 2 $in_row] {
                lappend ordered [lindex $entry 3]
            }
        }
    }

    # Old scan inputs off, new chain on
    set touched {}
    foreach inst $ordered {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} { lappend touched $old }
        $si disconnect
    }
    set previous $head
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$qn getNet]
    }
    if {[$tail getObjectType] eq "dbBTerm"} {
        $tail disconnect
        $tail connect $previous
    } else {
        set old [$tail getNet]
        $tail disconnect
        lappend touched $old
        $tail connect $previous
    }

    # Buffers that fed only scan inputs now drive nothing
    set removed 0
    while {[llength $touched]} {
        set next {}
        foreach net [lsort -unique $touched] {
            if {[catch {$net getITerms} iterms]} continue
            set loads 0
            set driver ""
            foreach iterm $iterms {
                if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} { lappend next $input }
        }
        set touched $next
    }

    set first [lindex $flops 0]
    set arrivals [lmap f $flops {lindex $f 4}]
    utl::info FLW 74 [format "%s chain %s->%s: %d flops in %d bins of %.0f ps (arrival %.1f to %.1f ps), %d buffers removed" \
        $clock $scan_in $scan_out [llength $ordered] \
        [llength [lsort -unique [lmap f $flops {lindex $f 0}]]] $bin_ps \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $removed]
}
