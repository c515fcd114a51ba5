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
