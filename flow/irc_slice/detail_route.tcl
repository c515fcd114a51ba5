# ----------------------------------------------------------------------------
# detail_route.tcl : irc_slice detailed routing, resumable
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ============================================================================
# Start or resume
# ============================================================================

# The route is written to a checkpoint after every call of the router, with
# the hash of the global route that it grew from. A later session resumes a
# checkpoint of the same global route and routes on from it.
set checkpoint $build_dir/5_route_checkpoint.odb
set key_file   $build_dir/5_route_checkpoint.key
set key [lindex [exec sha256sum $build_dir/5_global_route.odb] 0]
set resumed 0
if {[file exists $checkpoint] && [file exists $key_file]} {
    set channel [open $key_file]
    set found [string trim [read $channel]]
    close $channel
    set resumed [expr {$found eq $key}]
}
if {$resumed} {
    read_db $checkpoint
    utl::info FLW 86 "resumed from $checkpoint"
} else {
    read_db $build_dir/5_global_route.odb
}
set_routing_layers -signal $signal_layers -clock $clock_layers
log_step load

# ============================================================================
# Detailed route
# ============================================================================

# Every call of the router counts its passes from 0 again, so a route split
# into calls does not follow the schedule of one run, whose later passes
# raise the costs on the markers: the call resumed from the first pass's
# checkpoint still counted 14,555 violations at 30% of its pass
# (runs/slice_closure.rst). The first call therefore runs the router's
# whole schedule, up to its 64th pass or no violation; a later call (a
# resumed session, or more calls) goes on from the checkpoint. max_calls of
# 0 takes the route as it stands. The first pass over this block takes 17
# minutes at twelve threads and up to 43 GB (runs/slice_closure.rst).
set first_passes    64
set passes_per_call 64
set max_calls       1
if {[info exists ::env(DRT_FIRST)]}  { set first_passes $::env(DRT_FIRST) }
if {[info exists ::env(DRT_PASSES)]} { set passes_per_call $::env(DRT_PASSES) }
if {[info exists ::env(DRT_CALLS)]}  { set max_calls $::env(DRT_CALLS) }

set violations -1
for {set call 1} {$call <= $max_calls} {incr call} {
    set passes [expr {$call == 1 && !$resumed ? $first_passes : $passes_per_call}]
    route_with_access_retry $passes $report_dir/route_drc.rpt
    set violations [detailed_route_num_drvs]

    write_db $checkpoint.part
    file rename -force $checkpoint.part $checkpoint
    set channel [open $key_file w]
    puts $channel $key
    close $channel
    utl::info FLW 87 "call $call of $max_calls, $passes passes: $violations violations"
    log_step detailed_route_$call
    if {$violations == 0} break
}
if {$violations != 0} {
    utl::warn FLW 88 "router violations left after $max_calls calls: $violations (-1: not counted in this session)"
}

check_antennas -report_file $report_dir/antenna.rpt
write_db $build_dir/5_route.odb
log_step write
