# ----------------------------------------------------------------------------
# setup.tcl : irc_top settings and views
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/flow.tcl

set design     irc_top
set build_dir  build/irc_top
set report_dir $build_dir/reports
set macros     {fakeram7_64x256}
set slice_dir  build/irc_slice

# ============================================================================
# Floorplan
# ============================================================================

set row_height     0.270
set site_width     0.054
set core_margin    1.080
set slice_channel  10.800
set hub_height     68.040
set notch_share    0.25
set east_gutter    21.600
set macro_halo     2.000
set pin_spacing    2
# Length of the notch's west edge that the in_data pins take, from its foot
set input_span     128.0
# Bus registers: margin beside the pin range, and the width of a slot in
# which they stack (um)
set bus_margin     3.0
set bus_slot       1.62

# ============================================================================
# Power grid
# ============================================================================

set supply_pins    M9

# ============================================================================
# Scan
# ============================================================================

# The slices' chains run straight from the top's ports, and the top's own
# flops form one chain per clock. The synchronizers' first stages stay plain
# flops, outside every chain.
set scan_chains [dict create \
    core_clk {{scan_in[8] scan_out[8]}} \
    reg_clk  {{scan_in[9] scan_out[9]}}]
set plain_flops {*sync.stage1*}

# ============================================================================
# Placement and routing
# ============================================================================

set place_density  0.60

# The reset pins are asynchronous and bounded by set_max_delay alone
set unconstrained_allowed {
    core_rst_n reg_rst_n
    u_core_reset.u_sync.stage1_reg/D u_reg_reset.u_sync.stage1_reg/D
}
set repair_tns     10
set signal_layers  M2-M7
set clock_layers   M4-M7
set max_layer      M7

# ============================================================================
# Views
# ============================================================================

# A stage that repairs hold names repair_corners before it sources this file;
# the views of one corner come from CORNER
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners $corner
if {[info exists repair_corners] && ![info exists ::env(CORNER)]} {
    set corners $repair_corners
}
set slice_views [dict create lef $slice_dir/irc_slice.lef]
foreach view_corner $corners {
    dict set slice_views $view_corner $slice_dir/irc_slice_$view_corner.lib
}
# The timing ECO (eco.tcl) reads every corner's views into scenes of its
# own and sets own_views ahead of this file
if {![info exists own_views]} {
    read_views $corners $macros [dict create irc_slice $slice_views]
}

# ============================================================================
# Legalization
# ============================================================================

# Repair buffers on the nets to the north slices can land over a south slice,
# which has no rows for 88 um around its middle, beyond the legalizer's reach
# (DPL-0036 on two buffers). Each standard cell whose centre lies over a
# block, or in the notch's hard blockage, is moved just past its nearest
# edge inside the core first.
# The legalizer's reach in um (x, y), above its default of 27 um
set legal_reach {60 60}

# The first free place for a cell of dx by dy at (tx, ty): where that place
# lies over another block, the cell slides along the edge that it was sent
# to (in x for a north or south edge, in y for an east or west one) just
# past that block. Returns {} or {x y extra}, extra being the slide.
proc free_spot {tx ty dx dy along boxes core clear} {
    set tries [list [list $tx $ty 0]]
    set cx [expr {$tx + $dx / 2}]
    set cy [expr {$ty + $dy / 2}]
    foreach other $boxes {
        set o [lindex $other 0]
        if {$cx <= [$o xMin] || $cx >= [$o xMax] || $cy <= [$o yMin] || $cy >= [$o yMax]} continue
        if {$along eq "x"} {
            set left  [expr {[$o xMin] - $clear - $dx}]
            set right [expr {[$o xMax] + $clear}]
            lappend tries [list $left $ty [expr {$tx - $left}]] [list $right $ty [expr {$right - $tx}]]
        } else {
            set below [expr {[$o yMin] - $clear - $dy}]
            set above [expr {[$o yMax] + $clear}]
            lappend tries [list $tx $below [expr {$ty - $below}]] [list $tx $above [expr {$above - $ty}]]
        }
    }
    set best {}
    foreach try $tries {
        lassign $try x y extra
        if {$x < [$core xMin] || $y < [$core yMin] ||
            $x + $dx > [$core xMax] || $y + $dy > [$core yMax]} continue
        set px [expr {$x + $dx / 2}]
        set py [expr {$y + $dy / 2}]
        set covered 0
        foreach other $boxes {
            set o [lindex $other 0]
            if {$px > [$o xMin] && $px < [$o xMax] && $py > [$o yMin] && $py < [$o yMax]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        if {$best eq "" || $extra < [lindex $best 2]} {
            set best $try
        }
    }
    return $best
}

proc pull_off_blocks {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set clear [expr {round(($::macro_halo + 0.5) * $dbu)}]
    set core  [$block getCoreArea]
    # {box vertical_only}: a cell over a slice sits on a net that crosses it
    # north to south, so it keeps its x and goes to the slice's nearer edge
    # in y: a buffer of a north slice's bus then stands in the row channel
    # beside the slice's pin, ahead of the crossing, and the slice's port
    # driver no longer drives the whole crossing (runs/top_sram_clock.rst,
    # channel-buffer trial). From an SRAM or the notch a cell takes the
    # nearest edge. Where another block stands at that place, the cell
    # slides sideways past it.
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [$inst getBBox] [expr {[[$inst getMaster] getName] eq "irc_slice"}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [list [$blockage getBBox] 0]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dx [$box getDX]
        set dy [$box getDY]
        foreach entry $boxes {
            lassign $entry keep vertical_only
            if {$x <= [$keep xMin] || $x >= [$keep xMax] || $y <= [$keep yMin] || $y >= [$keep yMax]} continue
            # {distance x y along}: the nearer of south and north for a
            # slice, the nearest edge otherwise
            set south [expr {[$keep yMin] - $clear - $dy}]
            set north [expr {[$keep yMax] + $clear}]
            if {$vertical_only} {
                set steps [list \
                    [list [expr {$y - [$keep yMin]}] [$box xMin] $south x] \
                    [list [expr {[$keep yMax] - $y}] [$box xMin] $north x]]
            } else {
                set steps [list \
                    [list [expr {$y - [$keep yMin]}] [$box xMin] $south x] \
                    [list [expr {[$keep yMax] - $y}] [$box xMin] $north x] \
                    [list [expr {$x - [$keep xMin]}] [expr {[$keep xMin] - $clear - $dx}] [$box yMin] y] \
                    [list [expr {[$keep xMax] - $x}] [expr {[$keep xMax] + $clear}] [$box yMin] y]]
            }
            set best ""
            foreach step $steps {
                lassign $step distance tx ty along
                set spot [free_spot $tx $ty $dx $dy $along $boxes $core $clear]
                if {$spot eq ""} continue
                set cost [expr {$distance + [lindex $spot 2]}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set target [lrange $spot 0 1]
                }
            }
            if {$best ne ""} {
                $inst setLocation {*}$target
                incr moved
            }
            break
        }
    }
    utl::info FLW 57 "$moved standard cells moved off the blocks and the notch ahead of legalization"
}

# ============================================================================
# Global route
# ============================================================================

# The global router's layers and adjustments, set by the route stage
# (route.tcl) before its repair and by the timing ECO (eco.tcl) after its
# legalization
proc top_routing_layers {} {
    # The global router gets M8 as its top layer, at zero capacity, so that no
    # net is guided on it: with M7 as its top layer it counts M7 as blocked over
    # each slice, since the slice's abstract obstructs M1 to M6 and no layer
    # above M7 is open to it (trial sessions on the placed database: M7 used
    # 9 of 9 tracks over a slice with no net there; with M8 in the range,
    # 6 of 9, and the first round's overflow fell from 373,034 to 53,662,
    # runs/top_floorplan.rst). Detailed routing keeps M7 as its top layer
    # (detail_route.tcl).
    set_routing_layers -signal [lindex [split $::signal_layers -] 0]-M8 -clock $::clock_layers
    set_global_routing_layer_adjustment M8 1.0
    # The top's own logic sits in the hub and the channels; its congestion is on
    # the slices' 256-bit buses, which reach the north slices' pins (all on their
    # south edges, M5) through the 10.8 um channel and cross the south slices on
    # M7, the only layer above them. The lower layers keep room for pin access,
    # the upper ones give the buses most of their tracks.
    set_global_routing_layer_adjustment M2 0.40
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M5 0.15
    set_global_routing_layer_adjustment M6 0.05
}

# The global route of both, over the layers above, with covers on M7
proc top_global_route {congestion_file} {
    # The channels between the slices are kept free of the top's logic at
    # placement (soft blockages, floorplan.tcl), so the top's nets cross a slice
    # only north to south on M7. The router gets ten rounds of congestion repair
    # and keeps what overflow is left (-allow_congestion), which is reported
    # (congestion.rpt and the log's overflow table). On this floorplan ten rounds
    # left 118 on the tree's database in 8 minutes and thirty left 96 in 38, so
    # more rounds gain little (runs/top_layout.rst); the first layout, with the
    # hub's logic spread into the channels, left 294,604 after five rounds
    # (runs/top_route.rst).
    #
    # The router assigns layers with their resistance in view and routes the
    # tenth of the nets with the least slack first (-resistance_aware,
    # -critical_nets_percentage). Without them the worst setup path took a
    # slice output 374 um round the east gutter on M2 and M3 (a 395 ps wire,
    # slew 1.18 ns) where M7 over the slice was 11% used; a trial route of the
    # same repaired database with them read -162.6 ps on the route's parasitics
    # against -410.4 ps, for an overflow of 590 against 573 (runs/top_layout.rst).
    # M7 over the slices. The router counts 4 of the 9 M7 tracks of a gcell
    # over a slice, where none is used, and at each bus's 25 um pin range it
    # then sees about 120 tracks for 260 nets: its congestion rounds moved 448
    # of the north slices' bus nets round the south slices on M2 and M3, which
    # gave most of the slew misses (runs/top_m7_capacity.rst). M7's capacity is
    # doubled, and outside the slices five of every nine tracks are covered for
    # the global route only, so that it counts about 8 tracks a gcell on both
    # sides. The covers are taken off before the database is written.
    set_global_routing_layer_adjustment M7 -1.0
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set track_x [[$block findTrackGrid $m7] getGridX]
    set half_pitch [expr {([lindex $track_x 1] - [lindex $track_x 0]) / 2}]
    set die [$block getDieArea]
    set slice_boxes {}
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set box [[$block findInst $slice] getBBox]
        lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set covers {}
    for {set index 0} {$index + 4 < [llength $track_x]} {incr index 9} {
        set x_low  [expr {[lindex $track_x $index] - $half_pitch}]
        set x_high [expr {[lindex $track_x [expr {$index + 4}]] + $half_pitch}]
        set spans {}
        foreach box $slice_boxes {
            lassign $box slice_x_low slice_y_low slice_x_high slice_y_high
            if {$x_low >= $slice_x_low && $x_high <= $slice_x_high} {
                lappend spans [list $slice_y_low $slice_y_high]
            }
        }
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_low span_high
            if {$span_low > $y} {
                lappend covers [odb::dbObstruction_create $block $m7 $x_low $y $x_high $span_low]
            }
            set y [expr {max($y, $span_high)}]
        }
        if {$y < [$die yMax]} {
            lappend covers [odb::dbObstruction_create $block $m7 $x_low $y $x_high [$die yMax]]
        }
    }
    utl::info FLW 134 "[llength $covers] M7 covers outside the slices for the global route"

    global_route -congestion_iterations 10 -allow_congestion -verbose \
        -resistance_aware -critical_nets_percentage 10 \
        -congestion_report_file $congestion_file
    foreach cover $covers {
        odb::dbObstruction_destroy $cover
    }
}
