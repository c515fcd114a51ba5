# ----------------------------------------------------------------------------
# place_unmatched_port.sdc : slice constraints plus one on a missing port
# ----------------------------------------------------------------------------

source constraints/irc_slice.func.sdc
set_input_delay -clock core_clk 100.0 [get_ports in_valid_missing]
