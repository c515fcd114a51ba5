# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# A case from tests/cases (CASE) damages the loaded design, and the check
# must then fail

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "irc_slice"}]
source flow/$level/setup.tcl

# ============================================================================
# Targets
# ============================================================================

set targets [dict create \
    irc_slice [dict create \
        utilization    0.54 \
        freeze_cell_area 20495.2 \
        outline        {256.986 177.120} \
        max_place_util 0.75 \
        max_slvt_share 0.35 \
        plain_flops    {} \
        chain_spread   0.02 \
        min_halo       2.0 \
        pin_edges      {bottom} \
        pin_layers     {M5} \
        supply_pins    M6 \
        max_layer      M6 \
        macro_rules    {fakeram_256x128 {R0 east} fakeram7_64x256 {MY west}}] \
    irc_top [dict create \
        max_place_util 0.75 \
        max_slvt_share 0.35 \
        plain_flops    {*sync.stage1*} \
        chain_spread   1.0 \
        min_halo       2.0 \
        pin_edges      {bottom left notch} \
        pin_layers     {M4 M5} \
        supply_pins    M9 \
        max_channel    12.0 \
        max_layer      M7 \
        macro_rules    {irc_slice {R0 any} fakeram7_64x256 {{R0 MY} any}}]]
set target [dict get $targets $level]

set failures 0
proc fail {message} {
    incr ::failures
    utl::warn CHK 1 $message
}

# ============================================================================
# Design
# ============================================================================

read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_place.odb"}]
if {[info exists ::env(CASE)]} {
    utl::info CHK 2 "applying $::env(CASE)"
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Flow settings
# ============================================================================

# The top's outline follows the slices, so only the slice has a utilization target
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 1e-6} {
    fail "setup.tcl utilization $utilization, target [dict get $target utilization]"
}
if {$macro_halo < [dict get $target min_halo]} {
    fail "setup.tcl macro halo $macro_halo um, target at least [dict get $target min_halo] um"
}
if {$max_layer ne [dict get $target max_layer] || [lindex [split $signal_layers -] end] ne $max_layer} {
    fail "setup.tcl routing up to $signal_layers (max $max_layer), target [dict get $target max_layer]"
}
if {$supply_pins ne [dict get $target supply_pins]} {
    fail "setup.tcl supply pins on $supply_pins, target [dict get $target supply_pins]"
}

# ============================================================================
# Utilization
# ============================================================================

# The floorplan stage records the starting utilization of the netlist that
# it placed
set recorded [odb::dbDoubleProperty_find $block starting_utilization]
if {$recorded eq "NULL"} {
    fail "the floorplan recorded no starting utilization"
} else {
    utl::info CHK 6 [format "starting utilization %.3f of this netlist" [$recorded getValue]]
}

set macros {}
set cell_area 0.0
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_util [expr {$cell_area / $free_area}]
utl::info CHK 3 [format "placed utilization %.3f of %.0f um2 free rows" $placed_util $free_area]
if {$placed_util > [dict get $target max_place_util]} {
    fail [format "placed utilization %.3f above %.2f" $placed_util [dict get $target max_place_util]]
}

# ============================================================================
# Outline fixed at RTL freeze
# ============================================================================

# The slice is a rectangle sized for 54% starting utilization at RTL freeze
# (specification sections 6 and 9.1): the netlist synthesized then had
# 20,495.2 um2 of standard cells with scan flops (floorplan log FLW-0031 of
# runs/slice_closure.rst), and its core width follows from that area over
# 54%, plus the two macro columns with their halos, over the core height,
# rounded up to a site. The outline stays as it was fixed then: the die must
# be that rectangle, whatever a later netlist's own starting utilization.
if {[dict exists $target freeze_cell_area]} {
    set site_w  [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set core_w  [um [$core dx]]
    set core_h  [um [$core dy]]
    set columns {}
    foreach inst $macros {
        dict lappend columns [[$inst getMaster] getName] $inst
    }
    set keepout 0.0
    dict for {master insts} $columns {
        set m [[lindex $insts 0] getMaster]
        set w [um [$m getWidth]]
        set h [um [$m getHeight]]
        set n [llength $insts]
        # Each column: macro width and one halo beside it, the stacked
        # heights with a halo between (banks) or at both ends (buffers)
        set halos [expr {$master eq "fakeram_256x128" ? 1 : 2}]
        set keepout [expr {$keepout + ($w + $macro_halo) * ($n * $h + $halos * $macro_halo)}]
    }
    set sized_w [expr {ceil((([dict get $target freeze_cell_area] / [dict get $target utilization]) + $keepout) / $core_h / $site_w - 1e-6) * $site_w}]
    utl::info CHK 12 [format "core %.3f x %.3f um; sized at RTL freeze for %.2f starting utilization: %.3f um wide" \
        $core_w $core_h [dict get $target utilization] $sized_w]
    if {abs($core_w - $sized_w) > 0.5 * $site_w} {
        fail [format "core width %.3f um, the outline fixed at RTL freeze gives %.3f um" $core_w $sized_w]
    }
    lassign [dict get $target outline] outline_w outline_h
    if {abs([um [$die dx]] - $outline_w) > 1e-3 || abs([um [$die dy]] - $outline_h) > 1e-3} {
        fail [format "die %.3f x %.3f um, the outline fixed at RTL freeze is %.3f x %.3f um" \
            [um [$die dx]] [um [$die dy]] $outline_w $outline_h]
    }
}

# ============================================================================
# Macros: orientation, column and keep-out
# ============================================================================

set rules [dict get $target macro_rules]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {![dict exists $rules $master]} {
        fail "macro $name of $master has no placement rule"
        continue
    }
    lassign [dict get $rules $master] orient side
    if {[$inst getOrient] ni $orient} {
        fail "macro $name is [$inst getOrient], target [join $orient { or }]"
    }
    if {$side eq "east" && [$box xMax] != [$core xMax]} {
        fail "macro $name is not flush with the east core edge"
    }
    if {$side eq "west" && [$box xMin] != [$core xMin]} {
        fail "macro $name is not flush with the west core edge"
    }
}

# Plain channels between the hardened slices
if {[dict exists $target max_channel]} {
    set slices [lmap inst $macros { expr {[[$inst getMaster] getName] eq "irc_slice" ? $inst : [continue]} }]
    foreach first $slices {
        foreach second $slices {
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {[$b xMin] - [$a xMax]}]
            set gap_y [expr {[$b yMin] - [$a yMax]}]
            set beside [expr {$gap_x >= 0 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
            set above  [expr {$gap_y >= 0 && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
            foreach gap [list [expr {$beside ? $gap_x : -1}] [expr {$above ? $gap_y : -1}]] {
                if {$gap > round([dict get $target max_channel] * $dbu)} {
                    fail [format "channel of %.1f um between %s and %s" [um $gap] [$first getName] [$second getName]]
                }
            }
        }
    }
}

# No standard cell may enter a macro's halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# ============================================================================
# Pins: edge and layer
# ============================================================================

# The top's notch is the hard placement blockage at the die's north-east corner
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
    }
}

proc edge_of {box} {
    set die $::die
    set notch $::notch
    if {$notch ne ""} {
        if {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]} { return notch }
        if {[$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin]} { return notch }
    }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne [dict get $target supply_pins]} {
                    fail "supply pin $name on $layer, target [dict get $target supply_pins]"
                }
                continue
            }
            if {$layer ni [dict get $target pin_layers]} {
                fail "pin $name on $layer, target [dict get $target pin_layers]"
            }
            if {[edge_of $box] ni [dict get $target pin_edges]} {
                fail "pin $name on the [edge_of $box] edge, target [dict get $target pin_edges]"
            }
        }
    }
    if {!$supply && [llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
    }
}

# ============================================================================
# Notch of the L outline
# ============================================================================

if {"notch" in [dict get $target pin_edges]} {
    if {$notch eq ""} {
        fail "no hard placement blockage marks the notch"
    } else {
        utl::info CHK 5 [format "notch %.1f x %.1f um" [um [$notch getDX]] [um [$notch getDY]]]
        set blocked {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] &&
                [$box xMax] == [$notch xMax] && [$box yMax] == [$notch yMax]} {
                lappend blocked [[$box getTechLayer] getName]
            }
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
                fail "the notch has no obstruction on [$layer getName]"
            }
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
                fail "row [$row getName] reaches into the notch"
                break
            }
        }
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
                fail "[$inst getName] lies in the notch"
                break
            }
        }
    }
}

# ============================================================================
# Scan flops
# ============================================================================

set scan_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        set allowed 0
        foreach pattern [dict get $target plain_flops] {
            if {[string match $pattern [$inst getName]]} { set allowed 1 }
        }
        if {!$allowed} {
            fail "flop [$inst getName] is a plain $master"
        }
        continue
    }
    if {![string match SDFH* $master]} continue
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
        fail "scan flop [$inst getName] has no scan enable"
        continue
    }
    # Repair may buffer the enable: follow buffers back to the port
    while {[$enable getId] != [$scan_net getId]} {
        set driver ""
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            fail "scan flop [$inst getName] takes SE from outside scan_en"
            break
        }
        set enable [[$driver findITerm A] getNet]
    }
}
utl::info CHK 4 "$scan_flops scan flops"

# ============================================================================
# Scan chains
# ============================================================================

# The driver of a net through buffers and inverters: an instance, a port
# name, or "" when none is found. The top's chain ends cross the die through
# up to 17 repeaters (scan_out[1] from u_slice0), so the walk allows 64.
proc chain_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list block [$inst getName]/[[$driver getMTerm] getName]]
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [list cell $inst]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Each own chain is traced back from its scan_out port to its scan_in port
set chained [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set length 0
    set broken ""
    set net [$bterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            set broken "an unconnected net"
            break
        }
        lassign [chain_driver $net] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$index\]"} {
                set broken "port $object"
            }
            break
        }
        if {$kind eq "block"} {
            set length -1
            break
        }
        if {$kind ne "cell" || ![string match SDFH* [[$object getMaster] getName]]} {
            set broken [expr {$kind eq "cell" ? "[$object getName]" : "no driver"}]
            break
        }
        if {[dict exists $chained [$object getName]]} {
            set broken "[$object getName] twice"
            break
        }
        dict set chained [$object getName] $index
        incr length
        set net [[$object findITerm SI] getNet]
    }
    if {$broken ne ""} {
        fail "chain $index ends at $broken after $length flops"
    } elseif {$length >= 0} {
        lappend lengths $length
        utl::info CHK 11 "chain $index: $length flops"
    }
}
if {[dict size $chained] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $chained]}] scan flops are in no chain"
}
if {[llength $lengths] > 1} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > [dict get $target chain_spread] * $longest} {
        fail "chain lengths spread from $shortest to $longest"
    }
}

# ============================================================================
# Threshold flavours
# ============================================================================

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / max(1, $cells)}]
utl::info CHK 7 [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > [dict get $target max_slvt_share]} {
    fail [format "SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * [dict get $target max_slvt_share]}]]
}

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op ni $layer_ops} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            fail "net [$net getName] routed on [$layer getName]"
            break
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    utl::error CHK 9 "$level floorplan check: $failures failures"
}
utl::info CHK 10 "$level floorplan check passed"
