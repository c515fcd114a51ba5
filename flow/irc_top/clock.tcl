# ----------------------------------------------------------------------------
# clock.tcl : irc_top clock tree and post-tree repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/restitch.tcl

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

# The SRAMs leave the tree builder, which would give them a macro tree of
# their own, early against the flops; they join the register tree after
set sram_clocks [detach_macro_clocks $macros]

# Left to the tree builder, the slices' insertion delay is matched by chains
# of delay buffers on the top's registers (500 ps of skew in a trial); their
# clock pins are taken off the same way and fed early from the root
set slice_clocks [detach_macro_clocks irc_slice]

set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40
set macro_clock_buffer     BUFx8_ASAP7_75t_L

# The SRAMs' write inputs need their clock early against the registers that
# drive them: with each SRAM's own buffer on the output of the nearest leaf
# buffer, 1,032 SRAM inputs failed hold at FF on placement estimates; one
# level up, 1,019; two levels up, 173 (-14.7 ps at worst), with the same
# setup (runs/top_closure.rst, SRAM hold at the fast corner)
set macro_hoist_levels 2

# Each SRAM's clock buffer moves up the tree through plain buffers, one level
# at a time: from the output of the buffer that drives its input net to that
# buffer's input. It stops at a clock gate or the root, so the SRAM stays on
# its own gating.
proc hoist_macro_clocks {levels} {
    set block [ord::get_db_block]
    set moved 0
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_macro_* [$buffer getName]]} continue
        set input [$buffer findITerm A]
        set done 0
        for {set level 0} {$level < $levels} {incr level} {
            set net [$input getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set upper [[$driver findITerm A] getNet]
            if {$upper eq "NULL"} break
            $input disconnect
            $input connect $upper
            incr done
        }
        if {$done != $levels} {
            utl::warn FLW 80 "[$buffer getName] moved up $done of $levels tree levels"
        }
        incr moved $done
        utl::info FLW 81 "[$buffer getName] on [[$input getNet] getName], $done levels up"
    }
    if {$moved == 0} {
        utl::error FLW 82 "no SRAM clock buffer moved up the tree"
    }
}

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
attach_macro_clocks $sram_clocks $macro_clock_buffer
hoist_macro_clocks $macro_hoist_levels
attach_block_clocks $slice_clocks BUFx12f_ASAP7_75t_L
repair_clock_nets
log_step clock_tree_synthesis

set_propagated_clock [all_clocks]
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

# Flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 8

repair_timing -setup -repair_tns $repair_tns

# The top's tree spreads over about 550 ps: the registers lie along the
# whole L outline, and the leaves at its far ends sit behind long wires.
# Hold repair then wants over 15,000 buffers, which the hub cannot hold
# (DPL-0036), so the top repairs setup only and its hold misses stay open.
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
