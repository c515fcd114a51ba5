# ----------------------------------------------------------------------------
# clock.tcl : irc_slice clock tree and post-tree repair
# ----------------------------------------------------------------------------

set repair_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl

read_db $build_dir/3_place.odb
set func_sdc  constraints/irc_slice.func.sdc
set shift_sdc constraints/irc_slice.shift.sdc

set_cell_rules
read_constraints $func_sdc
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_pin_padding
log_step load

# ============================================================================
# Tree
# ============================================================================

# The SRAMs leave the tree builder, which would give them a macro tree of
# their own, early against the flops; they join the register tree after
set sram_clocks [detach_macro_clocks $macros]

set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40
set macro_clock_buffer     BUFx8_ASAP7_75t_L
set balanced_clocks        {core_clk}

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
attach_macro_clocks $sram_clocks $macro_clock_buffer
repair_clock_nets
rehang_stray_registers
split_wide_clock_nets 6 120
log_step clock_tree_synthesis

# Sink slew of 50 ps at SS keeps the register pins within 60 ps at TT
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_clock_buffers 50 6
log_step size_clock_buffers

# The flops sit behind clock gates and a deeper tree, so the SRAMs' own
# buffers get delay buffers ahead of them up to the registers' mean latency
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $balanced_clocks {
    balance_macro_clocks $clock BUFx4f_ASAP7_75t_L 25
}
# Input registers are left early, down to 28 ps before the mean at SS, and
# output registers are brought to the mean, so that input hold needs less
# delay at FF (runs/slice_rebuild.rst)
set port_skip {core_clk scan_en}
balance_port_registers core_clk $port_skip INPUT  -28 BUFx4f_ASAP7_75t_L 12
balance_port_registers core_clk $port_skip OUTPUT 0   BUFx4f_ASAP7_75t_L 12
detailed_placement
log_step balance_macro_clocks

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

# Flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 8

repair_timing -setup -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
log_step repair_func

# Shift paths from one flop to the next are hold paths only, and are timed
# in the shift mode alone
read_constraints $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
log_step repair_shift

read_constraints $func_sdc
estimate_parasitics -placement
check_placement -verbose
report_stage cts $report_dir
write_db $build_dir/4_cts.odb
log_step write
