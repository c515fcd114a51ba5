.. ---------------------------------------------------------------------------
.. top_floorplan.rst : second floorplan of the top, against the routed slice
.. ---------------------------------------------------------------------------

=====================================
irc_top: second floorplan
=====================================

The first layout of the top (``runs/top_route.rst``, ``runs/top_signoff.rst``)
was placed against the views of the slice's post-tree database, overflowed
by 294,604 at global route, almost all of it over the slices, and gave the
router 940,554 violations. This record covers the floorplan and placement
changes made for it, run against the views of the routed slice
(``build/irc_slice/irc_slice.lef`` and the three Liberty files of
``runs/slice_signoff.rst``), with the trials that decided them. None of these
layouts has been detail-routed yet, and the full sign-off of the top has not
been repeated: the sign-off figures of ``runs/top_signoff.rst`` are those of
the first layout, made at commit ea0c07d.

All runs at eight threads (``THREADS=8``); timing at SS in func mode,
placement parasitics, propagated clocks from the tree on.

Changes
=======

Each change in ``flow/irc_top`` and the report that called for it:

- **Output queues beside each column's out_data pins** (``floorplan.tcl``):
  the south slice's queue west of the pin range in MY (pins east), the north
  slice's east of it in R0 (pins west). In the first layout a queue stood
  under the out_data pins of slice column 0 (x 198 to 231 um, pins at 185 to
  210 um), and each queue's pins faced away from its slice.
- **Soft placement blockages over the channels between the slices**: the
  hub's logic (distributor FIFO entries among it) had spread into the 10.8
  um channels, whose nets then ran sideways over the slices.
- **in_data pins on the lowest 128 um of the notch's west edge** (was its
  full 362 um): the distributor's input registers had followed the pins up
  the gutter, 350 um from the clock root.
- **Bus registers under their own pins**: the 1,024 registers that drive
  the slices' in_data pins and the 1,020 that take out_data are set in the
  hub's top rows below their pins, fixed through global placement and then
  legalized with the rest (``place.tcl``). Their mean distance from their
  pins had been up to 85 um (slice 1's in_data in v1 below), and the router
  took the difference sideways over a slice.
- **Cells over a slice or in the notch are moved past its edge before each
  legalization** (``pull_off_blocks`` in ``setup.tcl``; a slice's south
  edge first), and the legalizer may move a cell 60 um: repair buffers on
  the nets to the north slices land over a south slice, beyond the
  legalizer's reach (DPL-0036 on two buffers in the first trial).
- **core_clk scan chain ordered again after the tree** by clock arrival, in
  25 ps bins from the latest to the earliest (``restitch.tcl``): neighbours
  in the location-ordered chain sat on branches up to 250 ps apart.
- **Global route** with 30 rounds, then repair of slew and setup on its
  parasitics; no hold repair (``route.tcl``). **Detailed route** up to 20
  passes (``detail_route.tcl``); the first layout ran one.

Trials
======

Three placements were made on the way; each took 13 to 25 minutes, most of
it the scan stitching (565 to 751 s) and ``repair_timing``.

.. table:: Placement trials

   ====  =========================================  ==============  ===============  ======================
   Run   Floorplan and legalization                 Placement WNS   Tree spread at   After the tree's
                                                    / TNS (ps)      flops (ps)       repair, WNS / TNS (ps)
   ====  =========================================  ==============  ===============  ======================
   v1    queues, channel blockages, in_data pins;   -600.4 /        448 to 769       -609.8 / -4,078
         cells over blocks to the nearest edge      -3,695          (252.6)
   v2    as v1; cells over a slice moved north or   -793.4 /        516 to 1,153     -1,059.2 / -53,947
         south only, to the nearer edge             -21,857         (at the chain's
                                                                    new order)
   v4    as v2 with bus registers under their       -489.1 /        456.5 to 825.4   -564.8 / -262,831
         pins, cells over a slice moved south       -7,092          (306.6)
   ====  =========================================  ==============  ===============  ======================

``scripts/check_floorplan.tcl`` (``LEVEL=irc_top``) passes on v4's
placement (placed utilization 0.115, 15.4% SLVT cells, chains of 8,918 and
63 flops); its macro rule for the top's queues is now R0 or MY, and it fails
on ``tests/cases/floorplan_queue_rotated.tcl`` (a queue turned R180) at both
levels.

(v3, south-first moves without the bus registers, was stopped during
placement; a v4 try with exclusive regions for the bus registers stopped at
the first iteration of global placement with GPL-0304.) v4 is the flow as
committed; its database is ``build/irc_top/4_cts.odb``, and
``doc/images/irc_top_cts.png`` shows it (cells, macros and supply straps;
the bus registers are the four dense blocks along the hub's top edge).

Worst paths. In v2 the worst setup paths ended at the per-slice
configuration registers (``slot_floor``, ``slot_load``) for slice 1, whose
logic sits in the distributor at the east end of the hub while the register
was drawn towards the north slice's pins (-1,059 ps). In v4 they are the
func-mode setup checks of scan inputs after the chain's new order
(``u_dist.g_carrier[0].u_fifo.write_data[74]_reg/SI`` -710.4 ps), the scan
inputs of slices 0 and 2 from the top's ports (-472.1 ps), and FIFO write
data (-308.4 ps). The tree's spread is the cause of most of the TNS: v4
reads TNS -7,092 ps with ideal clocks and -298,356 ps with the tree before
the chain's new order.

Scan chain by clock arrival
===========================

On v1's tree (trial session, same database): before the new order hold was
-246.6 ps, TNS -160,189 ps, all worst endpoints scan inputs (distributor FIFO
entries, output queue head registers). After it, -121.8 ps and TNS -43,720
ps, the worst now functional D inputs of the scaler (``u_scale.side_sinr``);
the chain was traced through all 8,918 flops from ``scan_in[8]`` to
``scan_out[8]``. The cost is longer scan hops: func-mode setup at the scan
inputs went from -609.8 to -944.4 ps in that trial before repair, since the
kit's scan flop times its SI setup check whatever the scan enable.

Global route
============

.. table:: Global route, first round (trial sessions, same settings as the stage)

   ===================  ========  ========  ========  ========  ========  ========  =========
   Layout               M2        M3        M4        M5        M6        M7        Total
   ===================  ========  ========  ========  ========  ========  ========  =========
   first layout         71,699    159,277   13,161    43,260    5,249     1,958     294,604
   (5 rounds)
   v2 (1 round)         33,605    194,433   29,237    58,963    8,656     3,246     328,140
   v4 (1 round,         29        153,764   72        191,227   100       24,464    369,656
   placement, no tree)
   ===================  ========  ========  ========  ========  ========  ========  =========

With the bus registers under their pins, the horizontal overflow is gone
(M2, M4 and M6 under 200). What is left is vertical, over the south slices,
where M3 and M5 have no capacity: the router's guides for the buses to the
north slices run north on M3 or M5 over the slice instead of M7, for
example ``g_queue[0].u_outq.slice_data[248]``, a straight net from
(209.0, 63.9) to the pin at (209.0, 257.1), guided on M5 for its whole
length, and ``slice_in_data[0]`` on M3. M7 carries 4.9% of its capacity.
A further trial on the same placement added top-level obstructions on M2 to
M6 over each slice (inset 2 um from its north and south edges) ahead of the
first round: the overflow stayed the same (369,947; M3 160,688, M5 186,203,
M7 22,867), and M3's resource fell by only 2%, so the router already saw no
capacity on those layers over the slices and the slice's abstract is not the
cause. The cause lies in the router's view of M7, below.

The cause, found in trial sessions on v4's placed database
(``3_place.odb`` of v4, same layer adjustments as the stage, one round,
capacities and usages read from the router's grid per layer and gcell):
with M7 as the top routing layer, the global router counts M7 as fully used
over every slice, as it does over the notch's obstructions (9 of 9 tracks
used in gcells over ``u_slice0`` where no net runs, against 1 of 9 in the
hub). With M8 added to the router's range (at zero capacity, a
layer adjustment of 1.0, so that no net is guided on it) M7 over the slices
opened in part (3 of 9 tracks left in gcells where no net runs, against 8
of 9 in the hub after the 5% adjustment; what takes the other five is not
known), M7's resource rose from 1,589,913
to 2,995,863, and the first round's overflow fell from 373,034 to 53,662;
ten rounds left 48 (M2 2, M4 21, M6 25; M3, M5, M7 none; M8 unused) in 12
minutes 38 seconds. The router thus treats the layer above a block's top
obstruction layer as blocked when it is also its own top layer; a wire
there could only run straight over the block, which is all that the north
slices' buses need. ``route.tcl`` now gives the router M2 to M8 with M8 at
zero capacity; detailed routing keeps M7 as its top layer.

A 30-round global route of v2 (the stage as committed, on v2's tree) had
run 20 rounds after 73 minutes, each 1.5 to 4 minutes, and was stopped.

Status
======

- The global route without overflow is nearly reached: with M8 open to the
  router the tree's database routes with 758 of overflow after ten rounds
  (``runs/top_layout.rst``), where the detailed route, GDS and the full
  sign-off of this floorplan are recorded.
- Open from these runs: the tree's spread at the flops, the func-mode setup
  misses at scan inputs that the new chain order adds, and hold (not
  repaired at any stage; v4 after the tree reads -300.2 ps, TNS -242,154 ps,
  trial session on ``build/irc_top/4_cts.odb``).
