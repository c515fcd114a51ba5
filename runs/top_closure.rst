.. ---------------------------------------------------------------------------
.. top_closure.rst : irc_top rebuilt with cells kept south of the slices,
..                  hold repair and a resistance-aware route
.. ---------------------------------------------------------------------------

==========================================================================
irc_top: legalization past the hub SRAMs, hold repair, resistance-aware route
==========================================================================

The top of ``runs/top_layout.rst`` rebuilt from its floorplan on the same
slice views (the routed slice of ``runs/slice_signoff.rst``, unchanged), with
four changes, each made after reading the previous layout's paths and
placement:

1. ``pull_off_blocks`` (``flow/irc_top/setup.tcl``). A standard cell that the
   placer or the resizer leaves over a slice goes to the slice's south edge.
   Where one of the hub's SRAMs stood under that place, the cell used to go
   north instead, across the whole slice. On the first layout's worst setup
   path the repair buffers of one net ran between the hub and the channel
   above slice 3 five times (``u_slice1`` pin at y 257 um, buffers at
   y 52.9, 254.1, 250.8, 248.9, 66.7, 159.6, 65.9, 66.2, 65.3, 250.3,
   248.4, 249.5 and 14.8 um, read from the first layout's database), and
   the tree's buffers
   ``clkbuf_3_4_1``, ``clkbuf_2_0_0``, ``clkbuf_2_1_0`` and ``clkbuf_3_5_0``
   sat in the channel above slices 2 and 3 over the SRAMs of queues 3, 0
   and 1, driving sinks in the hub: about 450 um of clock wire and 400 ps on
   those branches, which made both the worst hold path (queue 1's SRAM
   clocked at 975.8 ps, its data registers at 486.1 ps) and the capture side
   of the worst setup path. The cell now slides sideways along the south
   edge, just past the SRAM.
2. Hold repair in the route stage (``route.tcl``), after setup repair, at an
   8 ps margin on placement estimates, capped at a fifth of the cells.
3. The global route with ``-resistance_aware -critical_nets_percentage 10``
   (``route.tcl``). On the rebuilt layout's first route the worst path took
   a slice output 374 um round the east gutter on M2 and M3 (one wire of
   395 ps, slew 1.18 ns) while M7 over the slice was 11% used.
4. ``final.tcl`` reads the SPEF that it writes before its report. Without
   it the report had no wire parasitics: on the first layout it read
   -56.8 ps where sign-off read -962.3 ps. The flow's SPEF and sign-off's
   are the same file but for the date line (compared with ``cmp``); the
   905 ps difference left open in ``runs/top_layout.rst`` came from this,
   not from the cut resistances.

Stage figures
=============

Timing at SS in func mode from the flow's own reports (``report_stage``).
Floorplan, placement and tree at ``THREADS=8``; route stage, detailed route
and final stage at ``THREADS=14`` (the route stage's repair gave the same
figures at 8 and 14 threads).

.. code-block:: text

   stage                       WNS (ps)   TNS (ps)     notes
   placement                     -190.4     -3,926.9   first layout -489.1 / -7,091.8
   tree, before repair           -231.3    -12,902.3
   tree, restitched              -824.8    -18,605.9   scan chain reordered by arrival
   tree, repaired                -187.2     -1,303.6   first layout -564.8 / -262,831.4
   route stage, repaired         -182.9       -550.0   placement estimates
   global route                  -179.1    -25,432.3   route's estimates; first layout -670.3 / -450,160
   extracted (final.tcl)         -304.2    -25,212.3   first layout -962.3 / -398,674 (sign-off)

After the tree, on placement estimates, hold failed at 1,294 endpoints
(-25.4 ns in all, 19.6 ps on average, -89 ps at worst), where the first
layout's tree missed by about 300 ps. The route stage's repair put in
3,790 buffers on 1,319 nets for slew and 2,523 hold buffers (no endpoint
left under the margin at SS); 3,493 cells that the repair had put over a
slice were moved off it before legalization. The paths that fail setup at
the route stage are the scan ports' (func mode in the flow leaves
``scan_en`` free) and queue 1's head registers to the scaler's ``x``
registers across the hub.

The route stage's first run on this layout (without the two options) was
followed by a trial session that routed its repaired database again with
them (global route alone, 10 rounds each):

.. code-block:: text

   options                                     overflow   WNS (ps)   TNS (ps)
   none (route.tcl before)                          573     -410.4   -36,205.9
   -resistance_aware -critical_nets_percentage 10   590     -162.6   -23,008.5

The stage as committed, from the tree's database, left 573 (M2 22, M4
188, M5 2, M6 361).

Detailed route: seven passes, 43.8 minutes at 14 threads, peak 16.1 GB.
Violations after each pass: 18,465; 4,679; 3,934; 544; 377; 362; 333
(first layout: 16,651 to 30). Of the 333, 279 lie in one place, x 475 to
500 um, y 25 to 75 um (317 within x 470 to 520 um, y 0 to 130 um): the
west edge of queue 1's SRAM
(``g_queue[1].u_outq.u_sram.u_ram``, x 481.5 to 514.7 um), where its write
inputs, the bus registers of column 1 (x 450.9 to 479.4 um) and the hold
buffers in front of the SRAM's inputs meet. By layer: M6 short 159,
eol keep-out M6 60, M5 21, M4 18, M6 spacing 16, M4 short 12.

Hold at the other corners
=========================

The route stage repairs hold at SS, the corner that its session loads. On
the route stage's database with placement estimates, at the fast and
typical corners (one corner a session, ``CORNER=FF`` and ``CORNER=TT``):

.. code-block:: text

   corner   hold endpoints failing   total (ps)    worst (ps)
   FF       1,865                    -31,277       -59.5
   TT         959                    -10,509       -40.0

Timing ECO (flow/irc_top/eco.tcl): stopped
==========================================

``flow/irc_top/eco.tcl`` in three sessions on the extracted final database,
at 14 threads. It ran as the step between the final stage and the GDS;
since this run it is ``make eco-top``, which writes ``7_eco`` and is not
part of the hand-off.

.. code-block:: text

   phase    corner  result
   repair   SS      start -304.2 ps extracted, -201.2 ps on placement
                    estimates; repair_design 2,716 buffers on 1,144 nets;
                    setup 52 endpoints, -179.9 ps after; 104 hold buffers;
                    2,664 cells moved off the slices
   hold     FF      3,840 endpoints; 5,888 hold buffers, then the cap of a
                    tenth of the cells (RSZ-0060)
   route    SS      global route (10 rounds, 20 min): overflow 64,435
                    (M3 16,825, M5 12,548, M6 11,642, M7 9,137, M4 8,697,
                    M2 5,586), against 573 before the ECO

The overflow lies in the hub around the SRAMs: x 450 to 500 um (queues 1
and 3) 47.6% of it, x 150 to 250 um (queues 0 and 2) 51.6%, all below
y 100 um. The run was stopped ahead of detailed routing and the stage left
out of the hand-off.

Reading: the fast corner's misses are mostly at the SRAMs' write inputs,
which need 50 ps of hold (the kit's fakeram model) and whose clock the tree
brings to the registers' mean latency; buffering them fills the hub. The
next step is to clock the SRAMs earlier than the registers that write them
(a negative offset in ``balance_macro_clocks``), so that their hold is met
by the tree and not by buffers, and to keep repair buffers off the nets that
cross a slice, which legalization can only stack at its edge (the ECO's
repair_design found 1,144 of them again).

Fill, extraction and GDS
========================

``make gds-top THREADS=14``: fill, extraction with the kit's rules, the
stage's report on the read-back SPEF (WNS -304.2 ps, TNS -25,212.3 ps) and
the KLayout stream with the slice's GDS merged.

.. figure:: ../doc/images/irc_top_route.png

   The routed top from ``build/irc_top/6_final.def`` with its wiring
   (``ROUTING=1 scripts/layout_picture.py``).

Sign-off
========

Command: ``signoff run signoff/irc_top.toml -j 10 --record`` (signoff
1.6d) on that GDS, both modes at every corner, about 70 minutes. Verdict:
SIGNOFF FAIL (20 passed; failed: gatesim; open: routing, ir, drc, lvs,
slack, clocks, electrical, levels).

.. code-block:: text

   PASS  lock, design, size, bench, placement, equiv, structure, coverage,
         grid, crossings, macros, parasitics, corners, constrained,
         exceptions, power, sdc, rtl, mutants, goals (20)
   OPEN  slack       setup func SS -304.2 ps (501 of 20,263 endpoints,
                     -25.39 ns), TT -92.4 ps (11 endpoints), FF met; worst
                     u_slice1/out_data[253] to
                     g_queue[1].u_outq.hub_data[253]_reg/D; output setup SS
                     -90.1 ps, TT -24.5 ps at scan_out[2]; hold SS -82.3 ps
                     (471 endpoints, -6.62 ns), TT -70.9 ps (1,092, -16.85 ns),
                     FF -77.4 ps (1,806, -33.3 ns), the same in shift mode
   OPEN  electrical  slew over 150 ps at 2,807 pins at SS, 1,456 at TT,
                     1,199 at FF, worst wire42006/A 1.104 ns
   OPEN  clocks      port skew 192.4 ps at SS (at most 47.2) at 196 of 577
                     port registers, 163.7 ps at TT, 149.1 ps at FF; clock
                     slew 149.1 ps at TT (at most 60) at 133 of 8,985 pins
   OPEN  ir          static drop VDD 4.38%, VSS 4.26% (at most 2%), worst
                     over u_slice3 at (397.4, 158.3) um
   OPEN  lvs         60 shorts, VDD to VSS to a clock net and queue data
                     nets among them
   OPEN  routing     4 of 27 items pass
   FAIL  gatesim     10 of 20 items pass: the ten tests on the final
                     netlist fail from the random start state seed1
   OPEN  drc         17 rules, 1,311 markers on the 687 of 3,432 windows
                     that the check ran (M4.AUX.3 514, M4.S.1 428, M4.S.2
                     224, V4.S.1-2-3 38, M6.S.1 26, V5.S.1-2-3 18, M6.S.2
                     12, M2.S.6 11, M3.S.6 9, M5.S.1 6, M5.S.2 6, V3.S.2 5,
                     V3.S.1 4, V3.W.1 3, V6.S.1-2-3 3, M6.AUX.3 2, V3.S.3 2);
                     4,049 s to its verdict
   OPEN  levels      the slice's own report says FAIL
   PASS  goals
   N/A   frozen, rebuilt, antenna, faults, record (14 figures written to
         runs/signoff.csv)

Against the first layout (``runs/top_layout.rst``):

.. code-block:: text

   figure                    first layout       this layout
   setup SS                  -962.3 ps          -304.2 ps
   setup TNS SS              -398.7 ns          -25.4 ns
   setup endpoints SS        2,256              501
   setup TT / FF             -756.7 / -619.2    -92.4 / met
   hold SS / TT / FF         -410.1 / -368.8 /  -82.3 / -70.9 / -77.4 ps
                             -345.6 ps
   slew pins over, SS        2,854              2,807
   port skew SS              172.3 ps           192.4 ps
   router violations         30                 333
   LVS shorts                9                  60
   DRC rules / markers       14 / 1,254         17 / 1,311
   cell area (um2)           7,506.3            7,622.3

Gate-level simulation from a random start state
================================================

All ten tests on the final netlist fail from the start state seed1, each
with the same two reports: an output beat on carrier 1 at 0.943 ns and on
carrier 2 at 1.886 ns, the first two clock edges. From the start states
ones, seed2 and seed3 the same tests pass, as do all forty runs on the
synthesized netlist; the first layout's final netlist passed all forty.
Reading of the RTL: ``out_valid`` (``irc_scale``) is cleared by
``port_clear``, the OR of the reset synchronizer's second stage and the two
registers after it (``irc_reset``); for the first two edges after power-up
all three still hold their start values, so ``out_valid`` follows the
start state of the logic before it. Which start state shows it depends on
how the netlist's flops take the seed's values, which the new netlist
changed. The bench tests every reset from a random start state, as the
requirements ask, and reports the beat; whether the interface allows
output beats before the first reset has passed its synchronizer is not
settled by ``doc/interface.rst``. The miss is listed under
``irc_top:gatesim``; the design is unchanged.

Project checks on the final netlists
====================================

.. code-block:: text

   scripts/check_floorplan.tcl  pass: placed utilization 0.133 of
                                57,409 um2 of free rows, notch 231.6 x
                                366.1 um, 8,981 scan flops, SLVT 6,290 of
                                45,404 cells (13.9%)
   scripts/scan_shift.sh        SCAN PASS, all ten chains
   scripts/clock_report.tcl     core_clk at the top's flops 451.5 to
                                816.8 ps (mean 612.7); at the SRAMs 525.2
                                to 639.6 ps; at the slices' clock pins
                                242.0 to 416.3 ps; reg_clk 124.8 to
                                146.4 ps
   scripts/flat_timing.tcl      FLAT FAIL in every mode and corner:

   mode   corner  setup (ps)   TNS (ps)    hold (ps)
   func   SS        -478.1     -59,902.0    -82.3
   func   TT        -239.3      -6,021.0    -70.9
   func   FF        -100.4        -516.4    -77.4
   shift  SS        +159.9           0.0    -26.8
   shift  TT        +418.6           0.0    -39.0
   shift  FF        +564.0           0.0    -58.4

The worst flat path is the same pair of registers as sign-off's worst, seen
through the slice: ``u_slice1``'s ``out_data[253]_reg`` is clocked at
817.9 ps (the top's buffer to the slice's clock pin alone takes 119.6 ps,
and the slice's own tree 398.8 ps after its pin), queue 1's
``hub_data[253]_reg`` at 473.4 ps; the slice's output buffer
(``output42922``, BUFx2) drives the top's wire to the first buffer, which
takes 423.7 ps on its own.

Reading and next steps
======================

- SRAM hold at the fast corner. A trial session on the tree's database
  moved each SRAM's clock buffer up the tree by one and by two levels
  (from the leaf buffer's output to its input, and once more), with
  placement estimates at the fast corner before any hold repair:

  .. code-block:: text

     SRAM clock     SRAM inputs failing hold   total (ps)   worst (ps)
     leaf (flow)    1,032                      -40,095      -77.5
     one level up   1,019                      -25,443      -60.8
     two levels up    173                         -777      -14.7

  With two levels the SRAMs' clock pins arrive at 499 to 526 ps at SS
  (the flow's tree: 565 to 603 ps, its log) and no SRAM input fails hold at
  SS; the worst setup on those estimates read -117.9 ps at FF with and
  without the move, and -194.6 ps at SS with either move.

  A second trial ran the tree and route stages as committed (``clock.tcl``,
  ``route.tcl``, four threads, scratch build folder) with two changes to
  the tree stage only: each SRAM's clock buffer two levels up the tree, and
  no delay buffers ahead of the SRAMs (``balance_macro_clocks`` left out).
  Against this layout's stages:

  .. code-block:: text

     figure                              as committed     trial
     tree, repaired (WNS / TNS)          -187.2 / -1,304  -189.8 / -1,272 ps
     route stage: SS hold endpoints      1,952            1,159
     route stage: hold buffers           2,523            1,152
     global route: overflow              573              500
     global route: WNS / TNS             -179.1 / -25,432 -79.2 / -3,968 ps
     after the route stage, placement estimates, hold:
       SS endpoints failing              not read         0
       TT endpoints failing (worst)      959 (-40.0 ps)   227 (-15.1 ps)
       FF at SRAM inputs (worst)         1,037 (-59.6 ps) 142 (-15.0 ps)
       FF elsewhere (worst)              829 (-27.2 ps)   876 (-27.2 ps)

  This is the next change of the top's tree, in place of the buffers that
  the fast corner's repair put in; it was not made in this run, whose
  layout and sign-off are those of the committed flow.
- The congestion and detours at the west edge of queue 1's SRAM
  (x 475 to 500 um), where the worst setup paths, 279 of the router's 333
  violations and the LVS shorts lie: column 1's bus registers end 2.1 um
  from the SRAM, whose 256 write inputs face them.
- Nets that cross a slice: the resizer buffers them over the slice, and
  legalization stacks the buffers at its edge (3,493 cells at the route
  stage, 2,664 again in the ECO), so slew stays over the limit on them.
- The slices' clock pins (242 to 416 ps) and the slice's tree behind them
  (about 400 ps) clock the slices' port registers some 340 ps after the
  top's, against the slice-to-top setup paths; the slice's BUFx2 output
  buffers drive the top's long wires.
- Hold at the scan inputs of queue registers (SS -82.3 ps): neighbours on
  the chain sit on branches whose arrivals differ by more than the route
  stage's estimates showed.
