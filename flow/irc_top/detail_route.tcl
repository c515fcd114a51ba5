# ----------------------------------------------------------------------------
# detail_route.tcl : irc_top detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# Pass budget as in the slice's stage: the router stops after pass
# drt_end_iter (counted from 0) and reports what is left. On the top's guide,
# which overflows over the slices (runs/top_route.rst), the first pass had not
# reached a tenth of the die after 25 minutes at three threads; the stage runs
# that pass only.
set drt_end_iter 0
if {[info exists ::env(DRT_END_ITER)]} { set drt_end_iter $::env(DRT_END_ITER) }
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -droute_end_iter $drt_end_iter
check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step detailed_route
