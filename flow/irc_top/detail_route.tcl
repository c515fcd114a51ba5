# ----------------------------------------------------------------------------
# detail_route.tcl : irc_top detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# The router runs its whole schedule, up to its 64th pass, and stops once no
# violation is left. Seven passes left 304 violations on the last layout,
# 265 of them at the west edge of queue 1's SRAM (runs/top_sram_clock.rst),
# where the later passes' higher marker costs are needed. A pin without an
# access point (DRT-1231) has its instance's wires taken off and the call
# run again (route_with_access_retry, flow/lib/flow.tcl).
set drt_passes 64
if {[info exists ::env(DRT_PASSES)]} { set drt_passes $::env(DRT_PASSES) }
route_with_access_retry $drt_passes $report_dir/route_drc.rpt
utl::info FLW 87 "detailed route: [detailed_route_num_drvs] violations left"
check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step detailed_route
