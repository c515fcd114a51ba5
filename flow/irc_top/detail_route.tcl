# ----------------------------------------------------------------------------
# detail_route.tcl : irc_top detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step detailed_route
