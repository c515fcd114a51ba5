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

# Each slice's queue stands in the hub under the slice's pins, pins west
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend queues [$inst getName]
    }
}
set queues [lsort -dictionary $queues]
set queue_master [$db findMaster fakeram7_64x256]
set queue_height [um [$queue_master getHeight]]
set queue_pitch  [expr {$west_width / 4.0}]
set queue_y      [expr {$slice_y0 - $macro_halo - $queue_height - 0.048}]
foreach queue $queues index {0 1 2 3} {
    set x [expr {$core_margin + ($index + 0.5) * $queue_pitch}]
    place_macro -macro_name $queue -location [list $x $queue_y] -orientation R0
}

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

set register_port [ports_matching {reg_*}]
set outputs       [ports_matching {out_*}]
set control       [ports_matching {core_* scan_*}]
set_io_pin_constraint -pin_names $register_port -region left:[format %.3f $core_margin]-[format %.3f $notch_y]
set_io_pin_constraint -pin_names $outputs       -region bottom:[format %.3f $core_margin]-[format %.3f [expr {0.8 * $west_width}]]
set_io_pin_constraint -pin_names $control       -region bottom:[format %.3f [expr {0.8 * $west_width}]]-[format %.3f [expr {$notch_x - 2.0}]]
set_io_pin_constraint -group -order -pin_names $outputs
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks

# The input pins are moved to the notch after place_pins, which puts every
# pin on the die boundary first
set input_data    [ports_matching {in_data*}]
set input_control [ports_matching {in_valid in_ready* in_carrier* in_kind in_last}]
pins_along $input_data    M4 $notch_x [expr {$notch_y + 2.0}] $notch_x [expr {$die_height - 2.0}]
pins_along $input_control M5 [expr {$notch_x + 2.0}] $notch_y [expr {$notch_x + 40.0}] $notch_y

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
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 25.00 -offset 5.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 25.00 -offset 5.00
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

check_supplies
write_db $build_dir/2_floorplan.odb
