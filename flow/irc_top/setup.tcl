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

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_views $corner $macros [dict create irc_slice [dict create \
    lef $slice_dir/irc_slice.lef \
    $corner $slice_dir/irc_slice_$corner.lib]]
