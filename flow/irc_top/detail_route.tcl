# ----------------------------------------------------------------------------
# detail_route.tcl : irc_top detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# Pass budget: the router counts its passes from 0 and stops after pass
# drt_end_iter, or earlier once no violation is left. The first layout's
# guide overflowed over the slices and its first pass alone took 90 minutes
# (runs/top_route.rst). With M8 open to the global router above M7
# (route.tcl) the guide's overflow is under a thousand, and the stage allows
# seven passes (0 to 6): the router stops earlier once nothing is left, and
# what is left after the last pass is reported for the ECO and the record.
set drt_end_iter 6
if {[info exists ::env(DRT_END_ITER)]} { set drt_end_iter $::env(DRT_END_ITER) }
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -droute_end_iter $drt_end_iter
check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step detailed_route
