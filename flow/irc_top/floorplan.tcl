# ----------------------------------------------------------------------------
# floorplan.tcl : irc_top L outline, slices, queues, pins and grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
set_cell_rules
read_constraints constraints/irc_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Cell area with scan flops
# ============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ============================================================================
# L outline
# ============================================================================

# The die is the bounding box. The estimator's notch at the north-east corner
# gets no rows, a hard placement blockage and an obstruction on every routing
# layer, so no cell, wire or strap of this level enters it.
set slice_master [$db findMaster irc_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set west_width  [snap [expr {2 * $slice_width + $slice_channel}] $site_width]
set core_height [snap [expr {$hub_height + 2 * $slice_height + $slice_channel}] $row_height]

# The notch takes notch_share of the bounding box: with the notch from x0 to
# the die's east edge and a fraction r of its height, its width is
# share * x0 / (r - share)
set notch_x0     [expr {$core_margin + $west_width + $east_gutter}]
set notch_ratio  [expr {($core_height + $core_margin - $hub_height) / ($core_height + 2 * $core_margin)}]
set notch_width  [expr {$notch_share * $notch_x0 / ($notch_ratio - $notch_share) - $core_margin}]
set core_width  [snap [expr {$west_width + $east_gutter + $notch_width}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set notch_x [expr {$core_margin + $west_width + $east_gutter}]
set notch_y [expr {$core_margin + $hub_height}]
set notch [lmap value [list $notch_x $notch_y $die_width $die_height] { expr {round($value * $dbu)} }]
utl::info FLW 50 [format "die %.3f x %.3f um, notch from (%.3f, %.3f), %.1f%% of the box, cell area %.1f um2" \
    $die_width $die_height $notch_x $notch_y \
    [expr {100.0 * ($die_width - $notch_x) * ($die_height - $notch_y) / ($die_width * $die_height)}] $cell_area]

odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch
}

# Rows over the notch are cut back to its west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $notch 1] || [$box xMax] <= [lindex $notch 0]} continue
    set site    [$row getSite]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {([lindex $notch 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# ============================================================================
# Slices and output queues
# ============================================================================

# The slices stand in a 2 x 2 block west of the notch, above the hub, all R0
set slice_x0 $core_margin
set slice_x1 [expr {$core_margin + $slice_width + $slice_channel}]
set slice_y0 [expr {$core_margin + $hub_height}]
set slice_y1 [expr {$slice_y0 + $slice_height + $slice_channel}]
place_macro -macro_name u_slice0 -location [list $slice_x0 $slice_y1] -orientation R0
place_macro -macro_name u_slice1 -location [list $slice_x1 $slice_y1] -orientation R0
place_macro -macro_name u_slice2 -location [list $slice_x0 $slice_y0] -orientation R0
place_macro -macro_name u_slice3 -location [list $slice_x1 $slice_y0] -orientation R0

# Each slice's queue stands in the hub beside that slice's out_data pins (all
# slices' pins lie on their south edges), so that the queue's pins face the
# registers that take the slice's output bus and no macro stands under a pin
# range: the south slice's queue west of the range in MY (pins east), the
# north slice's east of it in R0 (pins west). A queue under the pins pushed
# the bus registers aside and sent their nets over the slices.
proc bus_range {master prefix} {
    set x0 1e9
    set x1 -1e9
    foreach mterm [$master getMTerms] {
        if {[string first "${prefix}\[" [$mterm getName]] != 0} continue
        set box [$mterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
    }
    if {$x1 < $x0} {
        utl::error FLW 53 "irc_slice has no $prefix pins"
    }
    return [list [um $x0] [um $x1]]
}
lassign [bus_range $slice_master out_data] out_x0 out_x1
lassign [bus_range $slice_master in_data] in_x0 in_x1
utl::info FLW 52 [format "slice pins: in_data x %.1f to %.1f, out_data x %.1f to %.1f um from the slice's origin" \
    $in_x0 $in_x1 $out_x0 $out_x1]

set queue_master [$db findMaster fakeram7_64x256]
set queue_width  [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set queue_gap    [expr {2 * $macro_halo}]
set queue_y      [expr {$slice_y0 - $macro_halo - $queue_height - 0.048}]
foreach {queue slice_x orient side} [list \
        0 $slice_x0 R0 east  2 $slice_x0 MY west \
        1 $slice_x1 R0 east  3 $slice_x1 MY west] {
    if {$side eq "east"} {
        set x [expr {$slice_x + $out_x1 + $queue_gap}]
    } else {
        set x [expr {$slice_x + $out_x0 - $queue_gap - $queue_width}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name "g_queue\\\[$queue\\\].u_outq.u_sram.u_ram" -location [list $x $queue_y] -orientation $orient
}

# The channels between the slices are plain: a soft blockage keeps global
# placement out of them, so the top's logic stays in the hub and the gutter,
# and only repair's buffers may stand there. With cells in the channels, the
# first layout's routes ran sideways over the slices, where M7 is the only
# layer (runs/top_route.rst).
set row_channel [list $slice_x0 [expr {$slice_y0 + $slice_height}] [expr {$slice_x1 + $slice_width}] $slice_y1]
set column_channel [list [expr {$slice_x0 + $slice_width}] $slice_y0 $slice_x1 [expr {$slice_y1 + $slice_height}]]
foreach channel [list $row_channel $column_channel] {
    set box [lmap value $channel { expr {round($value * $dbu)} }]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
utl::info FLW 54 [format "soft blockages over the channels: rows (%.1f %.1f %.1f %.1f), columns (%.1f %.1f %.1f %.1f)" \
    {*}$row_channel {*}$column_channel]

# ============================================================================
# Keep-outs and taps
# ============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set starting_utilization [expr {$cell_area / $row_area}]
odb::dbDoubleProperty_create $block starting_utilization $starting_utilization
utl::info FLW 51 [format "starting utilization %.3f of %.0f um2 rows" $starting_utilization $row_area]

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Pins on the notch's inner edges lie inside the bounding box, so they are
# placed one by one, on the design side of the edge and on the M4 or M5
# tracks (offset 0.012 um)
proc pins_along {names layer x0 y0 x1 y1} {
    set count [llength $names]
    set depth 0.240
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($::dbu)}]
    set pitch [expr {[$tech_layer getPitch] / double($::dbu)}]
    set index 0
    foreach name $names {
        set fraction [expr {($index + 0.5) / $count}]
        incr index
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        if {$x0 == $x1} {
            set y [expr {0.012 + round(($y - 0.012) / $pitch) * $pitch}]
        } else {
            set x [expr {0.012 + round(($x - 0.012) / $pitch) * $pitch}]
        }
        if {$x0 == $x1} {
            place_pin -pin_name $name -layer $layer -location [list [expr {$x - $depth / 2}] $y] \
                -pin_size [list $depth $width] -placed_status
        } else {
            place_pin -pin_name $name -layer $layer -location [list $x [expr {$y - $depth / 2}]] \
                -pin_size [list $width $depth] -placed_status
        }
    }
}

# Chain ports of a slice stand on the die edge nearest the slice's own scan
# pins, which lie 131 um along its south edge. In func mode they keep the
# estimator's port budgets, and from the south edge's control range the
# north slices' chains missed them: scan_in[2] to u_slice1 by 247.5 ps and
# scan_out[1] from u_slice0 by 108.5 ps at sign-off (runs/top_trunk.rst),
# over a south slice where no repeater can stand. u_slice0's go to the west
# edge and u_slice1's to the notch's west edge, both in the channel between
# the slice rows, and u_slice2's to the west edge just below its corner.
set north_chain_y0 [expr {$slice_y1 - $slice_channel + 1.0}]
set north_chain_y1 [expr {$slice_y1 - 1.0}]
set chains_west_north {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set chains_notch      {scan_in[2] scan_in[3] scan_out[2] scan_out[3]}
set chains_west_south {scan_in[4] scan_in[5] scan_out[4] scan_out[5]}
set slice_chains [concat $chains_west_north $chains_notch $chains_west_south]

set register_port [ports_matching {reg_*}]
set outputs       [ports_matching {out_*}]
set control {}
foreach name [ports_matching {core_* scan_*}] {
    if {$name ni $slice_chains} {
        lappend control $name
    }
}
set_io_pin_constraint -pin_names $register_port -region left:[format %.3f $core_margin]-[format %.3f [expr {$notch_y - 8.0}]]
set_io_pin_constraint -pin_names $chains_west_south -region left:[format %.3f [expr {$notch_y - 6.0}]]-[format %.3f [expr {$notch_y - 1.0}]]
set_io_pin_constraint -pin_names $chains_west_north -region left:[format %.3f $north_chain_y0]-[format %.3f $north_chain_y1]
set_io_pin_constraint -pin_names $outputs       -region bottom:[format %.3f $core_margin]-[format %.3f [expr {0.8 * $west_width}]]
set_io_pin_constraint -pin_names $control       -region bottom:[format %.3f [expr {0.8 * $west_width}]]-[format %.3f [expr {$notch_x - 2.0}]]
set_io_pin_constraint -group -order -pin_names $outputs
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks

# The input pins are moved to the notch after place_pins, which puts every
# pin on the die boundary first
set input_data    [ports_matching {in_data*}]
set input_control [ports_matching {in_valid in_ready* in_carrier* in_kind in_last}]
# in_data takes the lower part of the notch's west edge, so that the
# distributor's input registers stay near the hub and its clock tree
pins_along $input_data    M4 $notch_x [expr {$notch_y + 2.0}] $notch_x [expr {$notch_y + 2.0 + $input_span}]
pins_along $input_control M5 [expr {$notch_x + 2.0}] $notch_y [expr {$notch_x + 40.0}] $notch_y
pins_along $chains_notch  M4 $notch_x $north_chain_y0 $notch_x $north_chain_y1

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 2.16

# Sign-off loads a slice at the middle of each of its supply pins, a column of
# points down the slice's centre line, where the regular M7 pairs leave up to
# 6 um of the slice's M6 (1.3 ohm/um) in the path. A spine pair stands over
# each slice column's centre line, VSS just west of it and VDD just east, on
# the regular pairs' track phase.
set spine_phase [expr {$core_margin + 2.16}]
set spines {}
foreach slice {u_slice0 u_slice1} {
    set pins [[[$block findInst $slice] findITerm VDD] getBBox]
    set centre [um [expr {([$pins xMin] + [$pins xMax]) / 2}]]
    set spine [expr {$spine_phase + round(($centre - 0.368 - $spine_phase) / 0.064) * 0.064}]
    lappend spines $spine
    utl::info FLW 55 [format "M7 spine over %s's column: VSS at %.3f, VDD at %.3f um, pin centre %.3f um" \
        $slice $spine [expr {$spine + 0.736}] $centre]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 \
    -pitch [expr {[lindex $spines 1] - [lindex $spines 0]}] \
    -offset [expr {[lindex $spines 0] - $core_margin}] -number_of_straps 2

# M8 and M9 carry no signals, so they are dense: a pair each 5.4 um feeds the
# spines and puts two or three straps of each rail under every 16 um bump.
# Spacing is 1 um, the kit's rule beside straps this wide.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.40  -offset 1.50
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.40  -offset 2.00
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are their M6 straps, reached from the M7 straps
define_pdn_grid -name slices -macro -cells irc_slice -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name queues -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid queues -layers {M4 M5}
pdngen

# ============================================================================
# Scan flops
# ============================================================================

# Synthesis buffers go first, repair_design sizes the nets after placement
remove_buffers
swap_scan_flops scan_en 48 $plain_flops
global_connect

# ============================================================================
# Bus registers under the slices' pins
# ============================================================================

# The registers that drive a slice's in_data pins and those that take its
# out_data pins are set in the hub under that column's pin range, each below
# its own pin, so that each bus runs straight north on M7, over the south
# slice to the north slice's pins. They stay fixed through global placement,
# which draws their logic after them, and are legalized with the rest
# (place.tcl). The first placements of this L put them up to 85 um from their
# pins on average, and the router ran the difference sideways over the
# slices, where only M7 is free (runs/top_route.rst). Exclusive regions for
# them stopped global placement (GPL-0304 at the first iteration).
proc bus_flops {block slice prefix direction} {
    set flops {}
    foreach iterm [[$block findInst $slice] getITerms] {
        if {[string first "${prefix}\[" [[$iterm getMTerm] getName]] != 0} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nets [list [$iterm getNet]]
        # through at most three inverters or buffers
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {[$inst getName] eq $slice} continue
                    set master [[$inst getMaster] getName]
                    set pin [[$other getMTerm] getName]
                    if {$direction eq "in" && [$other isOutputSignal]} {
                        if {[string match SDFH* $master]} { lappend flops [list $pin_x $inst] }
                        if {[regexp {^(INV|BUF)} $master]} { lappend next [[$inst findITerm A] getNet] }
                    }
                    if {$direction eq "out" && [$other isInputSignal]} {
                        if {[string match SDFH* $master] && $pin eq "D"} { lappend flops [list $pin_x $inst] }
                        if {[regexp {^(INV|BUF)} $master]} { lappend next [[$inst findITerm Y] getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    return $flops
}

# Slots of slot_um across the box; the registers of one slot stack down from
# the box's top row
proc set_bus_flops {block name flops x0 x1 top} {
    set dbu  [$block getDbUnitsPerMicron]
    set row  [expr {round($::row_height * $dbu)}]
    set site [expr {round($::site_width * $dbu)}]
    set slot [expr {round($::bus_slot * $dbu)}]
    set left [expr {round($x0 * $dbu)}]
    set right [expr {round($x1 * $dbu)}]
    set top_row [expr {(round($top * $dbu) / $row) * $row}]
    set depth {}
    set deepest 0
    set seen {}
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry pin_x inst
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set width [[$inst getMaster] getWidth]
        set index [expr {max(0, min(($right - $left - $width) / $slot, ($pin_x - $width / 2 - $left) / $slot))}]
        set level [expr {[dict exists $depth $index] ? [dict get $depth $index] + 1 : 1}]
        dict set depth $index $level
        set deepest [expr {max($deepest, $level)}]
        set x [expr {(($left + $index * $slot) / $site) * $site}]
        set y [expr {$top_row - $level * $row}]
        $inst setOrient [expr {($y / $row) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    utl::info FLW 58 [format "%s: %d registers under their pins, x %.1f to %.1f um, %d rows deep" \
        $name [dict size $seen] $x0 $x1 $deepest]
    if {[dict size $seen] == 0} {
        utl::error FLW 59 "$name: no registers found on the slice pins"
    }
}

set bus_top [expr {$slice_y0 - $macro_halo}]
foreach column {0 1} north {u_slice0 u_slice1} south {u_slice2 u_slice3} slice_x [list $slice_x0 $slice_x1] {
    set_bus_flops $block bus_in_$column \
        [concat [bus_flops $block $north in_data in] [bus_flops $block $south in_data in]] \
        [expr {$slice_x + $in_x0 - $bus_margin}] [expr {$slice_x + $in_x1 + $bus_margin}] $bus_top
    set_bus_flops $block bus_out_$column \
        [concat [bus_flops $block $north out_data out] [bus_flops $block $south out_data out]] \
        [expr {$slice_x + $out_x0 - $queue_gap + $macro_halo}] [expr {$slice_x + $out_x1 + $queue_gap - $macro_halo}] $bus_top
}

check_supplies
write_db $build_dir/2_floorplan.odb
