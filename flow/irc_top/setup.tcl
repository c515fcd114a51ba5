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

# ============================================================================
# Power grid
# ============================================================================

set rail_layers    {M1 M2}
set strap_layers   {M5 M6 M7 M8 M9}
set supply_pins    M9

# ============================================================================
# Placement and routing
# ============================================================================

set place_density  0.60

# The reset pins are asynchronous and bounded by set_max_delay alone. The
# slices' scan outputs and bit 255 of their words are tied low inside, so the
# slice's timing model has no arc to them until the chains are stitched.
set unconstrained_allowed {
    core_rst_n reg_rst_n
    u_core_reset.u_sync.stage1_reg/D u_reg_reset.u_sync.stage1_reg/D
    scan_out* g_queue*.u_outq.hub_data?255?_reg/D
}
set repair_tns     10
set signal_layers  M2-M7
set clock_layers   M4-M7
set max_layer      M7

# ============================================================================
# Views
# ============================================================================

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_views $corner $macros [dict create irc_slice [dict create \
    lef $slice_dir/irc_slice.lef \
    $corner $slice_dir/irc_slice_$corner.lib]]
