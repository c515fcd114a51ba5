# ----------------------------------------------------------------------------
# irc_top.func.sdc : top-level constraints, functional mode
# ----------------------------------------------------------------------------
# Units: ps, fF

set core_period 943.0
set reg_period  10000.0

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan shift off, so every scan flop samples D
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 28.0 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  5.0  [get_clocks {core_clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]

# ============================================================================
# Derates and electrical limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The output queues' fakeram has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set_max_transition 150.0 [current_design]

# ============================================================================
# Estimator and combiner ports on core_clk
# ============================================================================

set core_inputs  [get_ports {in_valid in_data* in_carrier* in_kind in_last out_ready
                          scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {in_ready* out_valid out_data* out_exp* out_sinr* out_carrier* out_subband* out_tone* out_layer* out_last
                          scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_load 10.0 $core_outputs

# ============================================================================
# Register port on reg_clk
# ============================================================================

# The top's reg_clk scan chain takes scan_in[9] and drives scan_out[9]
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[9]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[9]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reg_inputs
set_load 10.0 $reg_outputs

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 380.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0   $core_inputs
set_output_delay {*}$core_outside -max 470.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0   $core_outputs

set reg_outside [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_outside -max 4500.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0    $reg_inputs
set_output_delay {*}$reg_outside -max 4500.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0    $reg_outputs

# ============================================================================
# Asynchronous paths
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n reg_rst_n}]

# Both reset pins are asynchronous and enter two-stage synchronizers in their
# own domain. The path to the first stage is bounded to one core period so
# that the release lands within a cycle.
set_max_delay 943.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The reset pins have no hold requirement against either clock
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# reg_clk and core_clk are asynchronous. The register handshake crosses through
# synchronizers and its request fields and read data are held stable while the
# other side samples them, so each crossing is bounded to one core period to
# keep the data ahead of its qualifier, and has no hold requirement.
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Crossing back, the acknowledge and the read data held under it
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold requirement between the asynchronous clocks, either way
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold across the crossing back is meaningless for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
