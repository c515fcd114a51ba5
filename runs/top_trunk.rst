.. ---------------------------------------------------------------------------
.. top_trunk.rst : top rebuilt on a designed clock trunk
.. ---------------------------------------------------------------------------

==========================================================================
Top rebuilt on a designed clock trunk
==========================================================================

The top was rebuilt from the floorplan on the views of the slice of
runs/slice_trim.rst, with a clock structure designed for the hub in place
of the tree builder's tree, and run through the sign-off command.

1. The tree builder's tree
==========================

A probe session on the tree database of the last top build
(runs/slice_rebuild.rst, section 6; placement parasitics, SS) read every clock pin of ``core_clk``. The registers came in at 503 to
691 ps (5th to 95th percentile 520 to 670 ps, mean 605 ps), the ungated
ones at 15 to 18 buffer levels, and the spread followed place: the bands
at the hub's west end averaged 651 ps, those beside the clock pin 531 ps.
The slices' clock pins came in at 265 to 356 ps, so that with their own
insertion delay (394.6 ps at SS, runs/slice_trim.rst) the slices'
registers stood 55 to 145 ps after the hub's, and the paths between the
hub's bus registers and the slices missed hold on one side and setup on
the other (runs/top_channel_hold.rst).

2. The trunk
============

The tree is now built in flow/irc_top/trunk.tcl from a root buffer
(BUFx24) beside the clock pin, alone on the port's net:

- **Slice feeds.** Each slice's clock pin gets a chain of BUFx24 from the
  root, at most 90 um apart, to the hub's north edge under the pin, and a
  BUFx12f beside the pin. The north slices' last stage drives the wire
  across the south slice on M7.
- **Hub head and taps.** A second buffer on the root's output heads the
  hub. The port net's loads are split into bands of 97.4 um along x, and
  in each band into registers and clock gates. Each group gets a tap
  buffer at the centre of its loads, fed by a chain of BUFx16f from the
  hub head, at most 90 um apart.
- **Trees below the taps.** The tree builder is given only the tap nets,
  the nets behind the clock gates and ``reg_clk``'s net
  (``clock_tree_synthesis -clk_nets``), so that it builds the local trees
  and leaves the trunk alone.
- **Balance.** The target is the latest branch (a band's registers, or one
  clock gate's registers) or the slices' registers, whichever is later.
  The hub head gets delay stages until the hub's latest branch meets the
  target, every earlier branch gets BUFx4f delays ahead of its tap or gate,
  every early leaf buffer then the same, each to within 10 ps, and the
  slices' pins are delayed to the target less 394.6 ps.
- **SRAMs.** Each queue SRAM's clock buffer hangs on the nearest leaf and
  moves two levels up, as before (runs/top_closure.rst).

The north-west slice sets the target: its pin is 546 um of wire from the
root, and its chain reaches it at 382.7 ps, so that its registers stand at
777.3 ps. The hub head took 13 delay stages, the branches 201 delay
buffers and the leaves 55.

.. table:: Clock arrival at SS on the tree databases (placement parasitics, ps)

   ========================  ==========================  ==========================
   Sinks                     Tree builder (last build)   Trunk (this build)
   ========================  ==========================  ==========================
   Registers, range          503 to 691                  765 to 858
   Registers, 5th to 95th    520 to 670                  776 to 813
   Registers, mean           605                         791
   Slice pins                265 to 356                  373 to 383
   Slice registers (pin      660 to 751                  768 to 778
   plus 394.6)
   Queue SRAMs               490 to 544                  742 to 835
   ========================  ==========================  ==========================

The latest registers (858 ps) are queue 3's head registers, whose one
clock gate serves registers from x 318 to 699 um, the widest gated branch.

3. The build
============

The top was built with make from the floorplan (``make THREADS=8
build/irc_top/5_global_route.odb``, then ``make THREADS=12
build/irc_top/6_final.gds`` alone on the machine). The route stage's
repair now keeps data nets 35% under the 150 ps limit, as the slice's
does, so that rev B's 100 ps limit finds few nets to repair (the repair
trial on the last top added 6,876 slew buffers, runs/revb_trial.rst).
Its detailed route runs the router's whole schedule, with the retry for a
pin without access point that the slice's route uses.

.. table:: Top stage figures (SS, func; WNS / TNS in ps)

   ==========================  ======================  ======================
   Stage                       Last build (tree        This build (trunk)
                               builder, these views)
   ==========================  ======================  ======================
   Placement                   not recorded            -243.0 / -28,873
   Tree, repaired              -354.4 / -36,760        -296.7 / -55,790
   Route stage repair          -253.7 / -31,876        -269.9 / -52,331
   Global route                -199.3 / -16,569        -218.3 / -32,839
   Overflow                    57                      1
   Hold endpoints repaired     not recorded            5,048 (SS and FF)
   Hold buffers                10,823, stopped by      8,518
                               the buffer cap
   Slew buffers (route stage)  not recorded            5,884 on 2,755 nets
   Stage time / peak           place 10.2, tree 6.4,   place 12.5, tree 12.5,
                               route 19.3 min (4       route 19.4 min (8
                               threads)                threads); 1.5, 1.5,
                                                       4.3 GB
   ==========================  ======================  ======================

The last build's column is runs/slice_rebuild.rst (section 6). Setup at
global route by class (a probe session on the global route's database,
placement parasitics):

.. code-block:: text

    281   -268.4 g_queue[].u_outq.head_valid -> u_scale.g_lane[].x[]
    126    -86.2 u_dist.g_carrier[].u_fifo.write_data[] -> u_dist.g_carrier[].u_fifo.entry[]
     61   -160.7 in_data[] -> u_dist.g_carrier[].u_fifo.write_data[]
     31   -144.6 u_scale.operand_q[] -> u_scale.product_high[]
     27   -149.2 u_scale.operand_q[] -> u_scale.product_low[]
     22   -162.4 g_queue[].u_outq.head_valid -> u_scale.g_divider[].divisor_triple[]
      2   -254.5 scan_in[] -> u_slice0/scan_in[]

No path between a slice's ``out_data`` and the hub's bus registers fails
setup any more (the worst class of the last top's sign-off run, -283.2 ps). The
worst class is the arbiter's select: a queue's ``head_valid`` reaches the
scaler's operand multiplexers through the arbiter and a buffer tree of
450 ps, since the queues' head registers stand from x 177 to 777 um. The
clock costs each hub path about 40 ps more: below the hub head, about
460 ps of each register's clock path is its own (chain, delays, gate and
local tree), and the 5% derates on both sides earn no common-path credit
there.

4. Input registers beside the pins (trial, dropped)
===================================================

A scratch build of the same flow (three threads, beside the detailed
route) fixed the distributor's 260 input registers beside their pins on
the notch's edges through global placement, as the bus registers are.
It took the ``in_data`` class off the list, but the register's fan-out
to the four carriers' queue entries, 200 to 500 um west, then failed at
the tree stage by 599.0 ps at 1,011 endpoints (WNS -599.0 ps, TNS
-137,385 ps, against -296.7 and -55,790 ps without it). Global placement's
own balance between the two sides is the better one; the change is not in
the flow.

5. Detailed route, extraction and sign-off
==========================================

The router's one call ran nine passes and stopped with no violation left,
in 59 minutes at twelve threads and 17.5 GB at peak:

.. code-block:: text

   pass 0  15,005    pass 3  135    pass 6  3
   pass 1   3,396    pass 4  101    pass 7  3
   pass 2   2,463    pass 5   39    pass 8  0
   [INFO FLW-0087] detailed route: 0 violations left

The final stage read -290.6 ps (TNS -48,754 ps) on the extracted SPEF.
The sign-off run (``signoff run signoff/irc_top.toml -j 8 --record``,
signoff 1.6d, commit 3c3933d) gave:

.. code-block:: text

   PASS  size, bench, placement, structure, equiv, crossings, coverage, grid,
         parasitics, corners, macros, gatesim, exceptions, constrained, sdc,
         rtl, power, mutants, goals (and lock, design)
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row irc_top:ir: remove the row
   FAIL  routing      6 of 7 items passed   (the same, row irc_top:routing)
   FAIL  drc          3 of 4 items passed   (the same, row irc_top:drc)
   FAIL  lvs          7 of 8 items passed   (the same, row irc_top:lvs)
   OPEN  slack        26 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL irc_top (not signed off): 21 passed; failed: routing, ir, drc, lvs;
         open: slack, clocks, electrical, levels

Routing, IR drop, DRC and LVS failed only on their pending rows, whose
other items pass, and the four rows were removed. Run again alone in a
checkout without the rows (``signoff run signoff/irc_top.toml --only
ir,routing,lvs``), routing, IR drop and LVS passed. DRC, whose only failing
item was its row, was not run again (87 minutes). The figures:

.. table:: Top sign-off figures

   =====================  ======================================  ======================================
   Item                   Last top sign-off run                   This build
                          (runs/top_sram_clock.rst)
   =====================  ======================================  ======================================
   Setup, func SS         -283.2 ps (245 endpoints)               -247.5 ps (800 endpoints, -45.4 ns),
                                                                  worst scan_in[2] to u_slice1/scan_in[0]
   Setup, func TT / FF    -77.1 ps / met                          -65.3 ps (2 endpoints) / met
   Output setup, SS       -107.8 ps at scan_out[3]                -108.5 ps at scan_out[1]
   Hold SS / TT / FF      -81.4 / -69.1 / -70.4 ps                -79.8 / -69.1 / -67.9 ps
                          (477 / 678 / 1,132 endpoints)           (289 / 309 / 822 endpoints)
   Port-register skew     161.4 ps at SS                          38.1 / 34.8 / 36.0 ps at SS / TT / FF
                                                                  (pass, at most 47.2)
   Clock slew at TT       145.8 ps at 142 pins                    147.8 ps at 89 of 9,032 pins
   Slew over 150 ps       2,724 pins at SS, worst 1.132 ns        1,032 pins at SS, worst 1.135 ns
   Routing                304 router violations, overflow 500     0, overflow 1 (pass)
   DRC                    1,319 markers on 687 of 3,432 windows   0 markers on 687 of 3,432 windows
                                                                  outside the rules that stock blocks
                                                                  break (pass)
   LVS                    51 shorts                               pass
   IR drop                4.38% VDD, 4.26% VSS                    1.19% VDD, 1.16% VSS (pass)
   Power at TT            444.2 mW                                457.2 mW
   Hold-buffer area       1.12%                                   7.16% (621.0 of 8,670.3 um2,
                                                                  scripts/eco_check.py)
   SLVT share             14.2%                                   10.3%
   =====================  ======================================  ======================================

The scan shift check passed on the final netlists (``scripts/scan_shift.sh
irc_top``, 169 s), the clock report too, and the floorplan check once its
walk along a chain end allowed more than 16 repeaters (``scan_out[1]``
has 17 on this layout). The crossing check first failed on an entry that
named ``u_regs.rbs_clamped[*]_reg``, which the netlist does not have (the
value is combinational); the entry now names the registers that it
clamps.

Clock at the registers on the extracted SPEF (SS, a probe session on the
final database):

.. table:: Clock arrival at SS, routed (ps)

   ========================  ==========================
   Sinks                     Arrival
   ========================  ==========================
   Registers, range          772 to 947
   Registers, 5th to 95th    781 to 866
   Registers, mean           812
   Slice pins                354 (u_slice0), 356 (u_slice1), 394 (u_slice2), 370 (u_slice3)
   Queue SRAMs               740 to 819
   ========================  ==========================

The route moved the tree by up to 90 ps from its estimate. The branches of
queue 2's and queue 0's head registers, which stand among the SRAM pin
walls round the bus registers of column 0, came in at 905 to 947 and 826
to 918 ps, and the north slices' pins 29 ps earlier than estimated (their
crossing runs on M7, whose resistance is below the M5 value that the tree
stage estimates clock wires with) while the south slices' stayed. The
balance ran on placement estimates, so the routed tree is not balanced to
10 ps any more.

Flat timing of the final netlists (``scripts/flat_timing.tcl``, slices'
and top's SPEFs):

.. table:: Flat timing of the final netlists (ps)

   ======  ======  ===================  =========
   Mode    Corner  Setup (TNS)          Hold
   ======  ======  ===================  =========
   func    SS      -213.5 (-45,890.1)   -79.8
   func    TT      -64.5 (-189.3)       -69.1
   func    FF      +6.7                 -67.9
   shift   SS      +212.3               -44.9
   shift   TT      +434.8               -27.5
   shift   FF      +558.9               -38.0
   ======  ======  ===================  =========

On the last top the same script read func setup -451.9 ps at
SS, -224.2 at TT and -91.4 at FF. The script measured core_clk at the
slices' registers at 577.7 to 830.1 ps (mean 673.8) and at the top's at
645.4 to 946.9 ps (mean 757.3).

6. Rev B on this rev A
======================

The rev B stage's repair session (``make THREADS=6
build/irc_top_revb/6_final.gds``, beside the sign-off run) read the
routed rev A against rev B's limits and stopped:

.. code-block:: text

   [INFO FLW-0080] eco_start  func_SS   setup   -277.7 ps  hold    -84.8 ps  slew misses   3708  worst slew slack  -1035.0 ps
   [INFO FLW-0080] eco_start  func_FF   setup     38.2 ps  hold    -70.1 ps  slew misses   1222  worst slew slack  -1005.9 ps
   [INFO RSZ-0038] Inserted 3163 buffers in 1771 nets.
   [INFO RSZ-0032] Inserted 2101 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The slew repair alone added 3,163 buffers, 5.6% of rev A's 55,999 cells,
before the hold repair reached its cap of 3%: rev B of the top does not
fit the ECO's 4% on this rev A. No rev B database was written, and the ECO
check has not run on the top.

7. Open
=======

- The slices' buses cross the south slices on M7 only. Where a column's
  crossing is full, the router took nets round the slice through the east
  gutter on M2 and M3: ``net45456``, from a repair buffer in the row
  channel at (470.6, 248.7) um to one at the hub's edge, runs 188 um down
  the gutter on M3 (9.8 kOhm, 69.5 fF) and reaches 1.135 ns of slew. These
  detours give the slew misses, and the slew misses give most of rev B's
  repair.
- The tree's balance runs on placement estimates; the routed tree spreads
  the registers over 175 ps. A balance on the global route's parasitics,
  or a round after the route, is the next step.
- Setup at SS is held by the arbiter's select into the scaler
  (``head_valid`` to ``u_scale.g_lane[].x[]``), the scan inputs of the
  slices in functional mode, and the scaler's multiplier; each hub path
  also loses about 40 ps to the derates on its own clock path below the
  hub head.
- Hold misses are scan hops between registers on different branches (the
  chain was ordered by the estimated arrivals) and the slices' south
  outputs into the hub's bus registers.
