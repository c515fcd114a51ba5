.. ---------------------------------------------------------------------------
.. top_fixed.rst : top on the fixed RTL
.. ---------------------------------------------------------------------------

===========================
Top on the fixed RTL
===========================

The register port's power-up fix (design review C5) and the covariance
unit's port fix (C4, inside the slice) change the top's netlist and the
slice's views, so the top is laid out again on the fixed RTL. This record
holds a trial to global route on stand-in slice views, made while the
slice's final stage ran, and the timing ECO stage that the top's flow
gained from it.

1 Trial to global route on stand-in views
=========================================

Stand-in views. The slice's filled and extracted route on the fixed RTL,
before its timing ECO (runs/slice_fixed.rst, fill and extraction -36.4 ps),
was written as timing views by ``write_block_views`` (flow/lib/views.tcl),
one corner per session, into a scratch build folder. The slice's outline,
pins and obstructions are those of its final database; its timing is that
of the fill stage, not of the final one. These views are not the
hand-off's, and nothing in this section is a result of the top.

Trial. ``make T_TOP=3 build/irc_top/5_global_route.odb`` in a scratch
checkout at commit 47d159a, on that folder, beside the slice's ECO route
(three threads, so as not to slow the slice). WNS and TNS at SS in
functional mode, in ps, from the stages' own reports (placement estimates
up to the route stage's repair, global-route parasitics after the route).
The last build is the top of runs/top_trunk.rst, on the RTL before the
arbiter, scaler and dropped-word changes (design review C1 to C3) and on
the views of an earlier slice.

.. table:: Top stages, trial against the last build

   ==========================  ======================  ======================
   Stage                       Last build              Trial (stand-in views)
   ==========================  ======================  ======================
   Global placement            not recorded            -657.0 / -100,377.2
   Placement, repaired         -243.0 / -28,873        -28.5 / -1,114.0
   Tree, repaired              -296.7 / -55,790        -103.7 / -2,186.8
   Route stage repair          -269.9 / -52,331        -98.0 / -1,844.6
   Global route                -218.3 / -32,839        -24.5 / -715.5
   Overflow                    1                       0 on every layer
   Slew buffers (route stage)  5,884 on 2,755 nets     5,799 on 2,730 nets
   Hold buffers (route stage)  8,518                   7,128 for 4,855
                                                       endpoints
   Stage time / peak           place 12.5, tree 12.5,  place 19.7, tree 11.5,
                               route 19.4 min at 8     route 27.5 min at 3
                               threads                 threads; 1.6, 1.6,
                                                       4.4 GB
   ==========================  ======================  ======================

The trial's detailed route (8 threads, beside the slice's sign-off run)
was stopped in its first pass to free memory for the slice's trim, so
the trial has no routed figure.

The tree (flow/irc_top/clock.tcl and trunk.tcl): the hub head took 13
delay stages, 39 branches 267 delay buffers and 463 leaves 82, to a target
of 776.1 ps; the slices' pins stand at 372.2 to 381.5 ps against their
target of 381.5 ps, which is the target less the slice's register latency
of 394.6 ps that clock.tcl takes from an earlier slice. On the slice's
ECO route on the fixed RTL, ``scripts/clock_report.tcl`` (SS, extracted)
reads its flops at 274.7 to 431.2 ps, mean 385.8 ps, and its SRAMs at
329.5 to 418.3 ps; the constant is to follow the final database's mean. The top's chain of
8,977 flops was restitched by arrival, from 771.7 to 858.2 ps.

At its start, the trial of the repair phase below (placement estimates
with the kit's wire model, SS, TT and FF in both modes) read on the
trial's global-route database setup -101.4 / +11.8 / +55.3 ps and hold +12.7 / +9.4 / +6.1 ps at SS /
TT / FF in functional mode. A probe session on placement estimates without the kit's wire model
read hold -81.6 ps at SS on the same database; that figure is of the
wrong wire model and is not used.

2 Timing ECO on the extracted route
===================================

The top's final stage only filled and extracted. On the last build, the
detailed route took the hold that the route stage had repaired on
estimates to -79.8 ps at SS and -67.9 ps at FF at sign-off
(runs/top_trunk.rst), and nothing repaired it after the route. The slice
repairs on its extracted route (flow/irc_slice/eco.tcl); the top now does
too (flow/irc_top/eco.tcl, commit 7c76e7a), in three phases with markers
as the slice's:

- ``fill``: flow/irc_top/final.tcl, fill and extraction as before;
- ``repair``: the extracted SPEF, SS, TT and FF in both modes; slew with a
  35% margin (as at the route stage, for the second stepping's 100 ps),
  setup with 5 ps, hold with 6 ps (capped at 5% of the cells), setup
  again with 2 ps; new cells pulled off the blocks (``pull_off_blocks``)
  and legalized, the changed cells' wires taken off, an incremental
  global route;
- ``route``: every signal wire taken off and routed again on the guides
  (the clock tree keeps its wires), up to two more calls on the nets of
  any violation left, fill, extraction and the scenes' report
  (``finish_eco``).

The repair phase was tried on the trial's global-route database, with
placement estimates in place of the SPEF (a scratch copy of the script),
at two threads: 23 minutes, of which 17 in the legalization and the
incremental global route. It inserted 2,616 slew buffers on 1,141 nets
and one hold buffer, moved 2,410 new cells off the blocks and changed
2,846 instances; functional setup at SS went from -101.4 to -73.1 ps on
those estimates, hold stayed at +6.2 / +9.4 / +6.1 ps. The route phase has
not run: no routed top exists on the fixed RTL.

3 The top on the slice's final views
====================================

``make gds-top`` at commit 9250a5e on the views of the slice's final
database (runs/slice_fixed.rst, section 10), with the top's stages at
their pinned thread counts (8, detailed route 12) and the slice's full
sign-off run beside placement, tree and global route. A first start at
commit 7cafa41 went on from a placement and tree timed on the views of
the earlier slice database (the one with 222 nets without wires), since
the new views left the floorplan's database unchanged and only the
floorplan's stamp named them; it was stopped in its global route, and
every timed stage's stamp now names the slice's timing views.

WNS and TNS at SS in functional mode, in ps, from the stages' own reports;
wall time and peak resident memory from ``/usr/bin/time``:

.. table:: Top stages on the slice's final views

   ==========================  ========================  ===========  ========
   Stage                       Figures                   Wall time    Peak
   ==========================  ========================  ===========  ========
   Floorplan                                             0.3 min      0.6 GB
   Global placement            -549.9 / -92,332.5
   Placement, repaired         -125.5 / -5,075.5         8.6 min      1.6 GB
   Tree, before repair         -173.7 / -21,283.5
   Tree, repaired              -165.8 / -5,766.6         6.4 min      1.6 GB
   Route stage repair          -66.5 / -2,555.7
   Global route                -125.1 / -20,064.6;       15.3 min     4.6 GB
                               overflow 9 (M2 3, M4 4,
                               M6 1, M7 1)
   Route stage buffers         5,724 slew buffers in
                               2,760 nets, 5,671 hold
                               buffers for 4,832
                               endpoints
   Detailed route              2,792 violations after    68.1 min     18.3 GB
                               the first pass, 0 after
                               the last
   Fill and extraction         -101.9 / -10,676.3        1.4 min      2.3 GB
   ==========================  ========================  ===========  ========

The worst path after placement and the tree is the arbiter's grant into
the scaler's lane registers (``u_arb.grant[0]_reg`` to
``u_scale.g_lane[1].x[66]_reg``, -165.8 ps after the tree): the queue
word's select output (``place24857``, a BUFx12) drives one 69.2 fF net
to the lane's OR2 with 332 ps of wire delay, so that select and lane
stand far apart on the hub. The trials of section 1 read -28.5 ps there
on the stand-in views; which placement change moved them apart was not
read.

ECO repair phase, on the extracted route with SS, TT and FF in both
modes (8 threads):

.. code-block:: text

   eco_start   func_SS  setup -76.5 ps  hold -98.0 ps  slew misses 1774  worst slew slack -324.4 ps
   eco_start   func_TT  setup  45.9 ps  hold -57.9 ps  slew misses 1140
   eco_start   func_FF  setup 110.7 ps  hold -43.1 ps  slew misses  985
   eco_repair  func_SS  setup  -7.7 ps  hold   6.0 ps  slew misses   89  worst slew slack -193.0 ps
   eco_repair  func_TT  setup  87.0 ps  hold   7.3 ps  slew misses   56
   eco_repair  func_FF  setup 137.1 ps  hold   6.0 ps  slew misses   43
   eco_repair  shift    hold 22.2 / 10.8 / 6.1 ps at SS / TT / FF
   [FLW-0057] 2399 standard cells moved off the blocks and the notch ahead of legalization
   [FLW-0085] 324 resized cells found no site within reach and keep their rev A master
   [FLW-0081] 5658 instances new, resized or moved
   [FLW-0082] wires of 4936 nets taken off

The phase then closed its incremental global route on the 4,936 nets
that had lost their wires (``global_route -end_incremental``). After 2 h
5 min of the phase, most of it in that call (one thread, 4.9 GB; a stack
sample twice read the router's maze routing under
``updateDirtyRoutes``), the run was stopped as not converging: no
``7_eco_repair.odb`` and no repair marker were written, so the route
phase has not run. The global route of section 3 left an overflow of 9,
and the router's incremental mode reroutes the nets around each overflow
as well as the dirty ones. Since the route phase takes off every signal
wire and routes on the guides, a full global route after the
legalization would serve it as well; that change has not been made or
tried.

4 Not run
=========

The top's ECO route, final database, GDS and sign-off run on the fixed
RTL; the top's rev B.

5 The ECO repair's global route
===============================

At commit 508f81a the repair phase of flow/irc_top/eco.tcl opens no
incremental global route; after the legalization and the removal of the
changed nets' wires it runs a global route of the whole top with the
route stage's layers, adjustments and M7 covers, which route.tcl and
eco.tcl now share (``top_routing_layers`` and ``top_global_route`` in
flow/irc_top/setup.tcl). The route stage's own global route is the same
sequence of commands as before. Neither has run since: the machine of
section 3 was replaced with its build folder, and the slice, rebuilt
first (runs/slice_fixed.rst section 13), had no final views when this was
written. The top's rev B (flow/irc_top/revb.tcl) keeps its incremental
global route, since its route phase keeps every unchanged wire.

6 The top on the fourth machine's slice views
=============================================

``make gds-top`` at commit cfa0a7e, on the views of runs/slice_fixed.rst
section 14 (``slice_register_latency`` 387.0 ps), from an empty top
folder. It was stopped in the ECO route phase, so the top has no final
database, GDS or sign-off run on the current RTL.

.. table:: Stages of the top

   ===========================  ===========================  ===========  ========
   Stage                        Figures (SS, func)           Wall time    Peak
   ===========================  ===========================  ===========  ========
   Placement                    -130.0 / -565.4 ps           9.1 min      1.6 GB
   Tree                         -135.9 / -1,179.4 ps         5.1 min      1.6 GB
   Global route, repaired       -73.8 / -9,730.1 ps;         9.1 min      4.6 GB
                                overflow 35
   Detailed route               15,714 to 0 violations       88.1 min     19.0 GB
                                in 21 passes
   Fill and extraction          -75.4 / -2,948.6 ps          1.0 min      2.3 GB
   ECO repair                   see below                    12.1 min     5.1 GB
   ===========================  ===========================  ===========  ========

The ECO repair phase with the full global route of section 5, on the
fill phase's extraction:

.. code-block:: text

   eco_start   func_SS  setup  -75.4 ps  hold  -78.9 ps  slew misses 1875  worst slew slack  -517.3 ps
   eco_start   func_FF  setup  118.9 ps  hold  -57.3 ps  slew misses 1075
   eco_repair  func_SS  setup  -24.7 ps  hold    6.6 ps  slew misses   86  worst slew slack  -158.8 ps
   eco_repair  func_FF  setup  125.5 ps  hold    6.0 ps  slew misses   63
   [FLW-0081] 6693 instances new, resized or moved
   [FLW-0082] wires of 5647 nets taken off
   global route: total overflow 17,031 (M2 1,549, M3 5,683, M5 3,568, M7 2,476)
   eco_legal   func_SS  setup -387.1 ps  hold -121.9 ps  slew misses 1695  worst slew slack -1645.0 ps
   eco_legal   func_TT  setup -194.8 ps  hold  -93.4 ps  slew misses 1450
   eco_legal   func_FF  setup  -88.7 ps  hold  -73.6 ps  slew misses 1374

The full global route ended in minutes, where the incremental one of
section 3 ran two hours. The ``eco_legal`` readings, taken after it, are
far worse than the repair's: they were not analysed before the run was
stopped, and whether they come from the global route's estimates of the
5,647 nets without wires or from the overflow of 17,031 is not known. The
route phase (every signal net routed again) was running when the run was
stopped.
