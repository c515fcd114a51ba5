# ----------------------------------------------------------------------------
# clock.tcl : irc_top clock tree and post-tree repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/restitch.tcl
source [file dirname [info script]]/trunk.tcl

read_db $build_dir/3_place.odb
set func_sdc  constraints/irc_top.func.sdc
set shift_sdc constraints/irc_top.shift.sdc

set_cell_rules
read_constraints $func_sdc
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# ============================================================================
# Tree
# ============================================================================

# The top's registers lie in the hub strip, 779 um long, and the slices'
# registers sit about 395 ps behind their clock pins (runs/slice_trim.rst).
# Left to the tree builder, the hub's registers spread over 186 ps and more
# and the slices came in 55 to 145 ps after them (runs/top_channel_hold.rst).
# The tree is built instead from a root buffer beside the clock pin: a chain
# of BUFx24 to each slice's pin, a common head for the hub, and from it a
# chain to a tap for each band of the hub, registers and clock gates apart.
# The tree builder adds only the trees below the taps and the gates.
set sram_clocks  [detach_macro_clocks $macros]
set slice_clocks [detach_macro_clocks irc_slice]

set trunk_spacing 90.0
set hub_band      97.4
set core_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
lassign [build_clock_root core_clk BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L] clock_root hub_head
set taps  [build_hub_trunk $core_port_net $hub_head BUFx16f_ASAP7_75t_L $hub_band $trunk_spacing]
set feeds [build_slice_feeds $slice_clocks $clock_root BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    $trunk_spacing [expr {$core_margin + $hub_height - $macro_halo}]]

set tap_nets [lmap tap $taps { output_net [lindex $tap 0] }]
set reg_port_net [[[ord::get_db_block] findBTerm reg_clk] getNet]
set tree_nets [concat $tap_nets [gated_nets_below $tap_nets] [list $reg_port_net] [gated_nets_below [list $reg_port_net]]]
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40
log_step clock_tree_synthesis

# A queue's gated head-register branch spans 318 to 767 um, and the tree
# builder drove it with BUFx8 nets of up to 100 um, 147.8 ps of slew at TT
# against 60 (runs/top_trunk.rst). As in the slice, wide tree nets are split
# and tree buffers sized up for a sink slew of 50 ps at SS: on one trial
# tree the worst register clock pin at TT went from 305.4 to 94.1 ps with
# the split (runs/top_hub.rst). The copies hang on their driver's input
# net, which on that tree then reached 270 um with 11 loads and gave the
# copies' inputs 482.5 ps at global route, so the split runs again on the
# nets that it widened, up to three rounds. A driver can be split again in
# a later round, so each round's copies and nets take the round's number.
for {set round 1} {$round <= 3} {incr round} {
    if {[split_wide_clock_nets 6 120] == 0} break
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_split\d+$} [$inst getName]]} {
            $inst rename [$inst getName]_r$round
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {_split\d+_net$} [$net getName]]} {
            $net rename [$net getName]_r$round
        }
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_clock_buffers 50 6
log_step size_clock_buffers

# Every branch, then every leaf, is delayed to the latest of them or to the
# slices' registers, whichever is later, and the slices' pins to that less
# their own insertion delay: the slice's registers' mean at SS on its final
# database (scripts/clock_report.tcl on the slice of runs/slice_fixed.rst
# section 14: flops 283.3 to 432.4 ps, mean 387.0 ps)
set slice_register_latency 387.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hub_target [balance_hub $hub_head $taps $feeds $slice_register_latency \
    BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_L 10.0]
log_step balance

# The SRAMs' write inputs need their clock early against the registers that
# drive them: with each SRAM's own buffer on the output of the nearest leaf
# buffer, 1,032 SRAM inputs failed hold at FF on placement estimates; one
# level up, 1,019; two levels up, 173 (-14.7 ps at worst), with the same
# setup (runs/top_closure.rst, SRAM hold at the fast corner)
attach_macro_clocks $sram_clocks BUFx8_ASAP7_75t_L
hoist_macro_clocks 2

estimate_parasitics -placement
pull_off_blocks
detailed_placement -max_displacement $legal_reach
log_step legalize_tree

# ============================================================================
# Repair with the built tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree exists
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_clock_tree $report_dir
report_stage cts_unrepaired $report_dir

# The core_clk chain again, ordered by the tree's arrivals (restitch.tcl)
restitch_by_arrival core_clk {scan_in[8]} {scan_out[8]} 25.0 10.0
estimate_parasitics -placement
report_stage cts_restitched $report_dir

# Hold is repaired at the route stage, with the slow and fast corners loaded
repair_timing -setup -repair_tns $repair_tns
pull_off_blocks
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
log_step repair_func

read_constraints $func_sdc
estimate_parasitics -placement
check_placement -verbose
report_stage cts $report_dir
write_db $build_dir/4_cts.odb
log_step write
