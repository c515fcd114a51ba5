# ----------------------------------------------------------------------------
# detail_route.tcl : irc_slice detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# Pass budget: the router counts its passes from 0 and stops after pass
# drt_end_iter. On this block the first pass took 58 minutes at six threads
# and left 41,218 violations; the second took 76 minutes and left 6,043
# (runs/slice_route.rst). The stage runs the first pass only and reports what
# is left; the count of violations goes to the run record.
set drt_end_iter 0
if {[info exists ::env(DRT_END_ITER)]} { set drt_end_iter $::env(DRT_END_ITER) }
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -droute_end_iter $drt_end_iter
check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step detailed_route
