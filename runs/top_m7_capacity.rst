.. ---------------------------------------------------------------------------
.. top_m7_capacity.rst : global-route capacity of M7 over the slices
.. ---------------------------------------------------------------------------

==========================================================================
Global-route capacity of M7 over the slices
==========================================================================

The top's sign-off run (runs/top_trunk.rst) found 1,032 pins over 150 ps
at SS, most of them on bus nets of the north slices that the router took
round a south slice. This record gives the measurements on that build's
databases, the cause, and a global-route trial of a fix. No detailed route
was run with it, and the fix is not in the flow.

1. Where the bus nets went
==========================

Scripts of a probe session followed each pin of ``u_slice0`` and
``u_slice1`` through its buffers to the net that reaches the hub, and
classed that net by where it crosses the middle of the south slices
(y = 157.68 um). Of the north slices' 1,036 bus nets, 450 leave their
column on the final database (448 in the global route's guides):

.. table:: North-slice bus nets by crossing, routed top (runs/top_trunk.rst)

   ====================================  ==========  ==========  ===================
   Crossing                              u_slice0    u_slice1    Slew at SS, mean
   ====================================  ==========  ==========  ===================
   M7 over its own south slice           369         215         220 ps
   Slice edge strip (M2 to M6)           75          78          674 to 678 ps
   West edge of the die                  51          0           626 ps
   Column channel                        22          59          693 to 791 ps
   East gutter                           0           165         794 ps
   ====================================  ==========  ==========  ===================

The edge strips are the 1.08 um inside each slice's outline that the
slice's M1 to M6 obstruction leaves open. Every crossing net runs from a
repair buffer in the row channel north of the south slice to one in the
hub's top rows, about 190 um. Of the 1,032 slew misses, 449 are on the
detoured nets and 406 on straight crossings.

2. Cause
========

Nothing is full. Over each south slice M7 has 4,015 tracks, the power grid
takes 500 of them, and no 5 um band of 78 tracks carries more than 15
signal wires. The row channel uses at most half of its M2, M4 and M6
tracks.

The global router counts otherwise. Probe sessions on the tree database,
with every signal net but one taken off, read its gcell map: over a slice
it counts 4 of the 9 M7 tracks of a gcell with no adjustment, and 3 with
the stage's 5% adjustment on M6 and M7. The count is the same with the
power grid taken off, with the M8 straps taken off and with M9 in the
layer range, so that the router halves the layer above the block's
obstruction. Each bus enters the south slice through a pin range of about
25 um, where the router then sees about 120 M7 tracks for 258 to 261 nets.
Its first pass overflows there, and the congestion rounds move the
overflowing nets to the nearest vertical path (gutter, channel, strips,
die edge) and end with no overflow, without moving them back.

3. Trial
========

A change to flow/irc_top/route.tcl gives M7 an adjustment of -1.0, which
doubles its capacity, and covers five of the nine M7 tracks of every gcell
outside the slices with obstructions for the global route only, so that
the router counts 8 tracks a gcell over the slices and outside them. The
obstructions are taken off before the database is written. The stage was
run with the change on the tree database of runs/top_trunk.rst (3
threads, 31 minutes, 3.3 GB); its repair matched the build's stage
exactly (WNS -269.9 ps, 5,884 slew and 8,518 hold buffers).

.. table:: Global route of the same repaired netlist

   ====================================  ======================  ======================
   Figure                                Build's stage           With the change
   ====================================  ======================  ======================
   Bus nets leaving their column         448                     1 (out_ready, whose
                                                                 hub end is in the
                                                                 gutter)
   Overflow                              1                       0
   WNS / TNS (ps)                        -218.3 / -32,839        -179.4 / -20,108
   Slew misses in the stage report       968 (worst 950 ps)      249 (worst 445 ps)
   Wirelength                            1,409,653 um            1,319,361 um
   Global route time                     8:25 (8 threads)        15:04 (3 threads)
   ====================================  ======================  ======================

Doubling M7 without the obstructions also kept the buses in their columns,
but put up to 20 M7 guides in gcells of the hub with 9 tracks, at 2,303
gcells. With the obstructions, 565 gcells outside the slices still have 1
to 5 more M7 guides than the tracks that the grid leaves (673 tracks in
all), all of them gcells that a strap partly covers.

4. Open
=======

- The change waits for a detailed route of the top, which must show that
  the hub's M7 carries those guides.
- A straight crossing of about 190 um from a BUFx6f or BUFx12f still
  misses 150 ps at SS (220 ps mean on the extracted route), and no row over
  a slice can split it. Stronger drivers at both ends were not tried.
- The slice's edge strips stay open on M2 to M6.
