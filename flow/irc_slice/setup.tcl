# ----------------------------------------------------------------------------
# setup.tcl : irc_slice settings and views
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../lib/flow.tcl

set design     irc_slice
set build_dir  build/irc_slice
set report_dir $build_dir/reports
set macros     {fakeram_256x128 fakeram7_64x256}

# ============================================================================
# Floorplan
# ============================================================================

set utilization    0.54
# Die outline frozen at RTL freeze, um (width, height)
set die_outline    {256.986 177.120}
set row_height     0.270
set site_width     0.054
set core_margin    1.080
set port_strip     4.860
set macro_halo     2.000
set pin_layer      M5
set pin_spacing    2

# ============================================================================
# Scan
# ============================================================================

set scan_chains [dict create core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}]

# ============================================================================
# Power grid
# ============================================================================

set supply_pins    M6

# ============================================================================
# Placement and routing
# ============================================================================

set place_density  0.60
set repair_tns     10
set slew_margin    20
set signal_layers  M2-M6
set clock_layers   M4-M6
set max_layer      M6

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
read_views $corners $macros
