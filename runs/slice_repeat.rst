.. ---------------------------------------------------------------------------
.. slice_repeat.rst : slice rev A rebuilt from an empty build folder
.. ---------------------------------------------------------------------------

==========================================================================
Slice rev A rebuilt from an empty build folder
==========================================================================

The signed-off slice (runs/slice_eco_trim.rst) was built stage by stage over
several runs, partly by hand, at thread counts that the Makefile did not
hold. The build folder was then lost with its machine. This record gives
the rebuild of rev A by ``make final-slice`` from an empty build folder on
a new machine, at the committed files of commit 4c81d27, which pins each
slice stage's thread count to the count that the signed-off build used.

1. Thread counts
================

The placer, the resizer and the router repeat exactly only at a fixed
thread count, and ``THREADS`` (4 by default) had set it for every stage.
The Makefile now runs each stage at its own count, whatever ``THREADS``
says.

.. table:: Stage thread counts

   ====================================  =======
   Stage                                 Threads
   ====================================  =======
   Placement                             4
   Clock tree                            6
   Global route                          7
   Detailed route                        12
   Fill and extraction                   8
   ECO repair                            4
   ECO route                             12
   Trim, finish and swap                 8
   Rev B trim                            6
   Rev B route, finish and swap          8
   ====================================  =======

2. Stages
=========

Each figure of the rebuild is set against the record of the stage that it
repeats. WNS and TNS are at SS in functional mode, on placement parasitics
up to the tree and global-route parasitics after.

.. table:: Rebuild against the signed-off build

   ==============================  ====================  ====================  ==========  ========
   Stage                           Rebuild               Record                Time        Peak
   ==============================  ====================  ====================  ==========  ========
   Synthesis, cells                170,109               170,109               2 min
   Placement                       -42.3 / -49.5 ps      -42.3 / -49.5 ps      16.7 min    2.1 GB
   Tree, before repair             -57.7 / -9,481.6 ps   -57.7 / -9,482 ps
   Tree, repaired                  -84.0 / -5,000.9 ps   -84.0 / -5,001 ps     15.3 min    3.2 GB
   Hold buffers at the tree        5,048 + 2             5,050
   Global route, before repair     -122.3 / -18,539.9    -122.3 / -18,540
   Global route, repaired          -38.4 / -3,878.1 ps   -38.4 / -3,878 ps     39.3 min    4.8 GB
   Hold buffers at the route       1,068                 1,068
   Detailed route, violations      31,571, 3,441,        31,571, 3,441,        66.1 min    48.5 GB
   after passes 0 to 4             2,165, 25, 0          2,165, 25, 0
   Fill and extraction             -34.0 / -1,087.5 ps   -34.0 / -1,088 ps     3.2 min     3.1 GB
   ECO repair, legalized           setup +2.0, hold      setup +2.0, hold      11.2 min    5.8 GB
                                   +7.6 ps (SS)          +7.6 ps (SS)
   Cells new, resized or moved     899                   902
   Signal nets routed again        162,228               162,233
   ECO route, violations           33,609 after pass 0,  33,848 after pass 0,  88.8 min    48.6 GB
                                   0 after pass 12       0 after pass 26
   ECO route, extracted, SS        setup -31.0, hold     setup -33.4, hold     with the
                                   -13.7 ps              -14.4 ps              route
   Extracted hold, TT / FF         -6.1 / -1.7 ps        -6.8 / -2.5 ps
   Trim, legalized (session)       setup +3.0, hold      setup 0.0, hold       66.3 min    47.2 GB
                                   +3.8 / +3.9 / +3.0    +1.1 / +5.1 / +1.3    with its
                                                                               route
   Trim's route, violations        1,629 after pass 0,   1,400 after pass 0,
                                   0 after pass 9        0 after pass 4
   Finish, extracted               setup +0.3, hold      setup -10.4, hold
                                   -3.8 / -17.7 / -25.3  -8.9 at FF
   ==============================  ====================  ====================  ==========  ========

The records are runs/slice_rebuild.rst (synthesis), runs/slice_trim.rst
(sections 3 to 5) and runs/slice_eco.rst (sections 3 and 4).

Every stage up to the ECO's repair repeats its record. The repair's
timing figures at every scene repeat too, but it counted 899 changed
instances where the record's run counted 902, and the ECO route then took
the wires off 162,228 signal nets against 162,233, so its route and
everything after it differ from the signed-off build. The ECO phases in
the record were run by hand before the trim phases were added to
flow/irc_slice/eco.tcl and its helper procedures moved to
flow/lib/trim.tcl; which of those changes gives the three instances was
not read.

3. Trim and its route
=====================

The trim session (flow/irc_slice/eco.tcl, phase ``trim``) kept 164 flavour
and 8 leaf swaps, gave the SRAM clock pin ``clkbuf_macro_163402/A`` a copy
of its driver 51.6 um away as before, took five hold buffers off input
chains and added one (212 instances new, resized or moved, 2 new, 5 nets
joined). Its router went over the whole slice and ended at 0 violations
after its tenth pass.

The finish phase's extraction then read hold -25.3 ps at FF (-17.7 ps at
TT, -3.8 ps at SS), in both modes, in two groups:

.. code-block:: text

   u_fifo.storage[3][122]_reg/SI      -25.33   scan hops between the input
   u_fifo.storage[2][122]_reg/SI      -22.55   FIFO's entries
   u_buffer_b.u_ram/wd_in[29]         -22.84   write data of the SRAM whose
   u_buffer_b.u_ram/wd_in[31]         -20.53   clock passes the driver copy

The SRAM group is the one that the signed-off build's finish phase read at
-8.9 ps (runs/slice_eco_trim.rst, section 3): its clock runs through the
driver copy on a routed branch longer than the estimate that the trim's
hold repair saw. The flavour swaps of the last pass move a path by a few
ps, so a miss of 20 ps or more needs the hold repair on the extracted
route, or the driver copy made before the ECO's route of every net, so
that the repair sees its routed clock.

The swap phase then crashed (signal 11) inside the leaf trim, after it had
swapped flavours on the input paths and on three leaf buffers
(``clkbuf_leaf_34_core_clk_regs``: 16 endpoints from -13.6 to -9.9 ps), so
make deleted the final database. The trim's routed database
(``7_eco_trim.odb``) is kept; the finish and swap phases have to run again
from it once the crash is understood. No sign-off run was made on this
rebuild.
