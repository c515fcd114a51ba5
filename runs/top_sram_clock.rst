.. ---------------------------------------------------------------------------
.. top_sram_clock.rst : both levels rebuilt from a clean build folder, the
..                      top's SRAM clocks two tree levels up
.. ---------------------------------------------------------------------------

==========================================================================
Both levels rebuilt; the top's SRAMs clocked two tree levels up
==========================================================================

Both levels were rebuilt from a clean build folder on a new machine of the
same kind (15 cores, 47 GB), from commit 50c5394. The slice's flow is that
of ``runs/slice_signoff.rst``, unchanged; the top's differs from
``runs/top_closure.rst`` in its tree stage only (``flow/irc_top/clock.tcl``):

- Each queue SRAM's clock buffer (``clkbuf_macro_*``), which
  ``attach_macro_clocks`` hangs on the output of the leaf buffer nearest
  the SRAM's clock pin, moves up the tree by two buffers
  (``hoist_macro_clocks``: from the output of the buffer that drives its
  net to that buffer's input, twice; it stops at anything that is not a
  plain buffer, so an SRAM stays behind its clock gate). The log shows all
  four buffers two levels up, on ``clknet_3_{2,3,4,7}_1_core_clk_regs``.
- ``balance_macro_clocks``, which put delay buffers ahead of each SRAM's
  buffer up to the registers' mean latency, is no longer called at the top
  (the slice still calls it).

The reason is the fast corner's hold at the SRAMs' write inputs: the
registers that write an SRAM are clocked at about the same time as the
SRAM, and the kit's SRAM model asks about 50 ps of hold, so the route
stage's repair put buffers in front of the SRAM inputs (and a fast-corner
ECO put 5,888 there and overflowed the hub). The trials are in
``runs/top_closure.rst`` (Reading and next steps).

Commands
========

.. code-block:: text

   make gds-slice abstract-slice THREADS=12      synthesis to views, 63 min
   make gds-top THREADS=12                       floorplan to GDS, 81 min
   signoff run signoff/irc_slice.toml -j 3 --record
   signoff run signoff/irc_top.toml -j 12 --record
   scripts/check_floorplan.tcl, scripts/clock_report.tcl (each level),
   scripts/flat_timing.tcl (both modes, every corner),
   scripts/scan_shift.sh (each level), as scripts/signoff.sh runs them

The slice's detailed route overlapped nothing else (it peaks near 43 GB);
the slice's sign-off ran beside the top's flow, and the top's own checks
beside the top's sign-off.

Slice: the same layout again
============================

Every stage figure came out as in ``runs/slice_signoff.rst``: placement WNS
-0.2 ps, tree -21.4 ps / -33.1 ps, global route after repair -10.9 ps /
-43.7 ps, 41,218 router violations after the first pass, final -7.7 ps.
Its sign-off (``-j 3``, about 40 minutes): SIGNOFF OPEN, 20 checks pass,
open under their rows size, rtl, routing, drc, lvs, slack, clocks and
electrical, with the same 13 figures in ``runs/signoff.csv`` (setup
-41.6 ps, hold -40.7 ps, cell area 20,893 um2). The clock report gives
core_clk at the flops 303.1 to 451.1 ps and at the SRAMs 325.8 to
468.8 ps; the floorplan check and the scan shift of both chains pass.

Top: stage figures
==================

Timing at SS in func mode from the flow's own reports, against
``runs/top_closure.rst`` (whose placement ran at 8 threads and later
stages at 14):

.. code-block:: text

   stage                       this run (ps)          before (ps)
   placement                   -190.4 / -3,926.9      -190.4 / -3,926.9
   tree, before repair         -223.0 / -12,769.3     -231.3 / -12,902.3
   tree, repaired              -189.8 / -1,272.4      -187.2 / -1,303.6
   route stage, repaired       -182.9 / -550.0        -182.9 / -550.0
   global route                -79.2 / -3,967.6       -179.1 / -25,432.3
   final, extracted            -283.2 / -11,989.3     -304.2 / -25,212.3

   route stage: hold endpoints at SS 1,159 (was 1,952), hold buffers
   1,152 (was 2,523); slew repair on 1,320 nets; 3,496 cells moved off
   the slices ahead of legalization
   global route overflow       500 (M2 30, M3 1, M4 116, M6 353; was 573)
   detailed route              7 passes, 54 min at 12 threads, peak 15.5 GB
                               18,038; 4,482; 3,649; 426; 345; 339; 304
                               (was 18,465 ... 333)

The tree and route-stage figures are those of the trial in
``runs/top_closure.rst``: the run repeats at a fixed thread count.

Of the 304 router violations, 265 lie at x 475 to 500 um, y 0 to 75 um,
the west edge of queue 1's SRAM, as before (M6 shorts 127, end-of-line
keep-outs on M6 48 and on M4 18, M6 spacing 19, cut spacing on V5 16 and
V6 12); 30 more at x 500 to 525 um, y 150 to 175 um. The global route's
overflow sits at the same place: 354 of its 447 congested cells at x 475
to 500 um, y 0 to 75 um, horizontal. The SRAM (33.25 x 46.8 um,
obstructions on M1 to M4, all pins on its west edge on M4) stands across
the hub's south strip from y 20.3 to 67.1 um, so the hub's east-west
traffic at that height has only M6 to cross it, while the SRAM's 256
write and 256 read pins are reached from the same edge.

Top: the worst setup path
=========================

Sign-off's and the final stage's worst path is still a slice output into
queue 1 (``u_slice1/out_data[237]`` to
``g_queue[1].u_outq.hub_data[237]_reg``, -283.2 ps): the slice's output
pin (at 475.7, 257.1 um, on the south edge of ``u_slice1``) drives 101.7 fF
with a 569.6 ps slew (443.0 ps), and the wire to the first buffer
(``wire41198`` at 477.4, 50.2 um, past the whole of ``u_slice3``) adds
317.1 ps. The resizer had spread that net's buffers over ``u_slice3``,
and ``pull_off_blocks`` sends a cell over a slice to the slice's south
edge, so all of them went to the hub and the slice's BUFx2 output drives
207 um of wire alone. In the global route's estimates the same path read
-73.2 ps: the 210 ps between the two is this wire.

A trial in a scratch build (3 threads, the committed
flow but for one change in ``pull_off_blocks``: a cell over a slice goes
to whichever of the slice's north and south edges is nearer, instead of
south first) put the first buffer of these nets in the channel between the
slice rows (``out_data[237]``: ``wire35408`` at 498.1, 249.8 um;
``out_data[20]``: 485.7, 253.3 um). Its stage figures:

.. code-block:: text

   stage                       trial (ps)             committed flow (ps)
   placement                   -190.4 / -5,722.2      -190.4 / -3,926.9
   tree, repaired              -196.0 / -3,631.9      -189.8 / -1,272.4
   route stage, repaired       -94.4 / -6,137.3       -182.9 / -550.0
   global route                -125.6 / -2,450.4      -79.2 / -3,967.6

   route stage: hold endpoints at SS 1,222, hold buffers 1,323; 2,528
   cells moved off the slices (committed flow: 3,496)
   global route overflow       65 (M2 5, M4 14, M6 46)   500
   M7 use                      10.9%                  13.2%

The overflow fell from 500 to 65: the buffers in the channel no longer
crowd the hub at the west edge of queue 1's SRAM. At global route the
trial's worst paths are inside the scaler
(``u_scale.mult_chunk`` to ``g_multiplier[*].value``), not slice outputs;
since the global route's estimates missed 210 ps on exactly the wire that
the change splits, the trial went on through detailed routing and the
final stage (``make build/irc_top/6_final.odb THREADS=14`` in the scratch
build, after this layout's sign-off; no GDS, no sign-off):

.. code-block:: text

   figure                      trial                  committed flow
   detailed route, 7 passes    15,286; 2,552; 1,640;  18,038; 4,482; 3,649;
                               36; 5; 5; 0            426; 345; 339; 304
                               (54 min, 14 threads,   (54 min, 12 threads)
                               peak 15.6 GB)
   final, extracted (ps)       -173.7 / -2,757.8      -283.2 / -11,989.3
   worst paths                 u_slice0 to scan_out[1] and [0] (func mode
                               of the flow, scan_en free), then the
                               scaler's u_scale.mult_chunk to
                               g_multiplier[*].value (-108.4 ps)

The router finished clean, and no slice output is among the worst paths.
The change is not in the committed flow: this session's sign-off is that
of the committed flow, and the trial's layout has not been signed off. It
is the next change of ``pull_off_blocks``, to be taken through the full
flow and sign-off at one thread count.

Top: sign-off
=============

Command: ``signoff run signoff/irc_top.toml -j 12 --record`` (signoff 1.6d)
on the new GDS, both modes at every corner. Verdict: SIGNOFF FAIL
(20 passed; failed: gatesim; open: routing, ir, drc, lvs, slack, clocks,
electrical, levels), about 70 minutes, drc last (3,729 s to its verdict).

.. code-block:: text

   OPEN  slack       setup func SS -283.2 ps (245 of 20,263 endpoints,
                     -12.22 ns), TT -77.1 ps (9 endpoints), FF met; worst
                     u_slice1/out_data[237] to
                     g_queue[1].u_outq.hub_data[237]_reg/D; output setup
                     SS -107.8 ps, TT -35.5 ps at scan_out[3] (from
                     u_slice1/scan_out[1]); hold SS -81.4 ps (477
                     endpoints, -5.6 ns), TT -69.1 ps (678, -8.26 ns), FF
                     -70.4 ps (1,132, -13.81 ns), the same in shift mode;
                     worst at the SI pins of queue registers
   OPEN  electrical  slew over 150 ps at 2,724 pins at SS, 1,422 at TT,
                     1,161 at FF, worst wire41979/A 1.132 ns
   OPEN  clocks      port skew 161.4 ps at SS (at most 47.2) at 244 of 577
                     port registers (g_queue[1].u_outq.head_data[253]_reg
                     at 746.7 ps against a mean of 585.3), 134.9 ps at TT,
                     121.7 ps at FF; clock slew 145.8 ps at TT (at most
                     60) at 142 of 8,985 pins
   OPEN  ir          static drop VDD 4.38%, VSS 4.26% (at most 2%), worst
                     over u_slice3 at (397.4, 158.3) um
   OPEN  lvs         51 shorts
   OPEN  routing     4 of 24 items pass
   OPEN  drc         17 rules, 1,319 markers on the 687 of 3,432 windows
                     that the check ran (M4.AUX.3 514, M4.S.1 414, M4.S.2
                     232, V4.S.1-2-3 38, V5.S.1-2-3 25, M6.S.1 22, M6.S.2
                     18, M2.S.6 11, M3.S.6 9, M5.S.1 6, M5.S.2 6, M6.AUX.3
                     6, V3.S.2 5, V3.S.1 4, V6.S.1-2-3 4, V3.W.1 3, V3.S.3
                     2); the M4 markers near (150, 336 to 343) um lie
                     inside u_slice0, the M4 to M6 markers at x 481 to
                     484 um at the west edge of queue 1's SRAM
   OPEN  levels      the slice's own report is not a pass
   FAIL  gatesim     20 of 21 items pass: every test passes on both
                     netlists from every start state; the one failure is
                     that the pending row irc_top:gatesim has nothing left
                     under it (the row is removed)
   PASS  lock, design, size, bench, placement, structure, crossings,
         equiv, coverage, grid, parasitics, corners, macros, power,
         constrained, exceptions, sdc, mutants, rtl, goals

Against ``runs/top_closure.rst``:

.. code-block:: text

   figure                    before             this run
   setup SS                  -304.2 ps          -283.2 ps
   setup TNS SS              -25.4 ns           -12.2 ns
   setup endpoints SS        501                245
   setup TT / FF             -92.4 / met        -77.1 / met
   hold SS                   -82.3 ps (471)     -81.4 ps (477)
   hold TT                   -70.9 ps (1,092)   -69.1 ps (678)
   hold FF                   -77.4 ps (1,806)   -70.4 ps (1,132)
   slew pins over, SS        2,807              2,724
   port skew SS              192.4 ps           161.4 ps
   router violations         333                304
   global route overflow     573                500
   LVS shorts                60                 51
   DRC rules / markers       17 / 1,311         17 / 1,319
   cell area (um2)           7,622.3            7,522.6

Gate-level simulation: the start-state beat
===========================================

All forty runs pass on both netlists this time, including the start state
seed1 that failed on the previous final netlist. The behaviour behind that
failure is unchanged: for the first two ``core_clk`` edges after power-up
the reset synchronizer and the stages after it (``irc_reset``) still hold
their start values, so ``out_valid`` follows the start state of the logic
before it. The interface promises ``out_valid`` low only from the third
edge after ``core_rst_n`` falls (interface, section 6.1), while the bench's
beat monitor reads ``out_valid`` from time zero; which start state shows a
beat depends on how a netlist's flops take the seed's values. This is a
known weakness of the bench against the interface, kept here; the bench
and the design are unchanged.

Project checks on the final netlists
====================================

.. code-block:: text

   scripts/check_floorplan.tcl  irc_top: pass, placed utilization 0.131 of
                                57,409 um2 of free rows, notch 231.6 x
                                366.1 um, 8,981 scan flops (chains 8 and 9:
                                8,918 and 63), SLVT 6,270 of 44,028 cells
                                (14.2%); irc_slice: pass
   scripts/scan_shift.sh        SCAN PASS on each level
   scripts/clock_report.tcl     top core_clk at the flops 464.1 to 795.7 ps
                                (mean 624.4), at the SRAMs 448.1 to
                                556.3 ps (was 525.2 to 639.6), at the
                                slices' clock pins 251.5 to 430.9 ps;
                                reg_clk 126.3 to 149.2 ps
   scripts/flat_timing.tcl      FLAT FAIL in every mode and corner:

   mode   corner  setup (ps)   TNS (ps)    hold (ps)
   func   SS        -451.9     -50,087.0    -81.4
   func   TT        -224.2      -5,795.6    -69.1
   func   FF         -91.4        -630.6    -70.4
   shift  SS        +162.2           0.0    -11.9
   shift  TT        +419.6           0.0    -35.3
   shift  FF        +564.8           0.0    -55.7

The worst flat path starts inside the slice: ``u_slice1/out_data[253]_reg``
is clocked at 832.5 ps (the top's buffer to the slice's pin 433.7 ps, then
the slice's four root delay buffers and its tree), and its output buffer
(BUFx2) drives the same long wire as sign-off's worst path.

Reading and next steps
======================

- Nets from the north slices' outputs to the hub: the first buffer must
  stand in the channel under the slice's pin, not in the hub; the trial
  above changes ``pull_off_blocks`` for that, and routed clean with
  -173.7 ps extracted.
- Queue 1's SRAM as a barrier: the hub's east-west wires and the SRAM's
  512 data pins meet at its west edge, where the router's violations, the
  LVS shorts and the overflow are. A routing channel under the SRAM (it
  now stands 20 um above the core's south edge, with only M5 and up free
  over it) or another place for the SRAM is the next floorplan question.
- Hold at the SI pins of the queue registers (SS -81.4 ps) and at the fast
  corner (1,132 endpoints at sign-off). The ECO stage's first two sessions
  (``flow/irc_top/eco.tcl``, ``ECO_PHASE=repair`` at SS and ``hold`` at FF,
  one thread each) ran on a scratch copy of this layout's ``6_final``;
  its route session did not run, so nothing below is extracted:

  .. code-block:: text

     session  corner  result
     repair   SS      start -283.2 ps extracted, -209.0 ps on placement
                      estimates; repair_design 2,714 buffers on 1,143
                      nets; setup -187.7 ps / -428.3 ps after; 7 hold
                      buffers; 2,662 cells moved off the slices
     hold     FF      3,107 endpoints; 3,613 hold buffers, all within the
                      cap (the previous layout: 3,840 endpoints, 5,888
                      buffers and the cap reached); setup at FF on the
                      estimates -102.7 ps before and after

  Whether the hub can route those buffers is the next question for the
  ECO (its route session on the previous layout overflowed by 64,435).
