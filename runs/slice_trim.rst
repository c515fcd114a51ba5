.. ---------------------------------------------------------------------------
.. slice_trim.rst : slice rebuilt with split clock nets, chain ends and the
..                  input-path trim
.. ---------------------------------------------------------------------------

==========================================================================
Slice rebuilt: clock branches, chain ends, input-path trim
==========================================================================

The slice of runs/slice_rebuild.rst was signed off OPEN with three rows:
routing (two M4 spacings where the stacked SRAMs abut), electrical (the
sequencer's gated-clock leaf buffers at up to 221 ps) and slack (the
``in_data`` inputs at -48.7 ps of setup and -48.9 ps of hold at SS, and
``scan_out[1]`` at -18.0 ps). This record gives what was read on that
build, the changes, and the rebuild from the floorplan.

1. What the last build showed
=============================

The sequencer's gated branch
----------------------------

The tree builder gave the branch behind the sequencer's clock gate two
BUFx24 nets of 14 and 15 leaf buffers each, 152 and 169 um in half
perimeter (``clknet_1_0_0_u_seq.seq_clk``, ``clknet_1_1_0_u_seq.seq_clk``,
read on the tree database). The routed leaf inputs reached 221 ps at SS.
No size of the driver reaches those loads over that wire.

The chain ends
--------------

The scan stitch orders the flops in horizontal bands and cuts the order
in two, so chain 1 ends at the top of the slice while its ``scan_out`` pin
sits in the middle of the south edge. The path from the last flop to
``scan_out[1]`` ran through four BUFx12f wire buffers (170 ps) and missed
output setup by 18.0 ps; ``scan_out[0]`` missed by 4.0 ps the same way.

The input paths
---------------

A probe session a corner on the tree database showed that the hold repair
had left ``in_data[148]`` with four BUFx2 hold buffers and its input
buffer, 46.9 ps of hold slack at FF (a single-corner session; 40.2 ps with
both corners loaded) and -84.0 ps of setup at SS. The repair inserts whole
cells in two rounds and overshoots: one BUFx2 of the R flavour gives about
23 ps at FF and costs 42 ps at SS (the Liberty tables at 30 ps input slew
and 3.8 fF: SS over FF is 1.84 for BUFx2 R, 1.78 for L and 1.70 for SL).
On the signed-off database of the last build, a trial that swapped the
flavour of the buffers on each failing input path, one step at a time and
only while the other check kept 2 ps, took setup at SS from -49.6 to
-18.8 ps (TNS -3,266 to -1,179 ps) and hold at SS from -49.8 to -38.0 ps,
in 480 swaps on 202 paths. The paths still failing hold had no buffer
left to slow, and the worst setup endpoints were then lane paths
(``g_lane[3].u_lane.mul_u_s1[1][5]_reg`` at -18.8 ps) and ``scan_out[1]``.

Clocking the input registers early
-----------------------------------

The record of the last build proposed to clock the input registers early
(section 3 there). A trial hung each late group of input registers on a
buffer of its own one tree level higher. On this build's tree it made the
other input groups under the same BUFx8 trunk 20 to 30 ps later, since the
new buffers and their wires loaded that trunk, and the range about the
mean went from -14.3 to +16.2 ps to -34.2 to +37.6 ps. The trial was
dropped. The input leaves now only get delay buffers when they come in
more than 40 ps before the mean, and none did.

2. Changes
==========

- **SRAM stack gap.** The lower SRAM of each stacked pair sits six M4
  tracks (0.288 um) lower (flow/irc_slice/floorplan.tcl). The starting
  utilization rises from 0.580 to 0.581.
- **Wide tree nets split.** A tree net with more than six loads over more
  than 120 um gets copies of its driver on the driver's own input net, one
  for each group of at most six loads, split in halves along the longer
  side (``split_wide_clock_nets``, flow/lib/clock.tcl).
- **SRAM clock buffers.** A macro's clock buffer that comes in more than
  25 ps after the registers' mean hangs one tree level higher.
- **Port registers.** Output leaves are delayed to the mean as before;
  input leaves are left as built unless more than 40 ps early.
- **Chain ends.** At the route stage, the flop of each chain nearest its
  ``scan_out`` pin moves to the end of the chain (flow/irc_slice/route.tcl):
  its neighbours join, the old last flop drives its SI and its QN drives
  the output buffer. Chain lengths stay 9,624.
- **Input-path trim.** After fill and extraction, flow/irc_slice/trim.tcl
  reads the SPEF into SS and FF scenes of both modes and swaps the flavour
  of the buffers on each failing input path (faster where setup fails,
  slower where hold fails), keeping the other check at 2 ps. A flavour
  swap keeps the footprint and pins, so the route stands.
- **Rev B route.** The route phase of flow/irc_slice/revb.tcl takes every
  signal wire off and routes the slice again on the kept guides, in one
  call of the router's whole schedule; the retry on DRT-1231 is shared with
  rev A's route (``route_with_access_retry``, flow/lib/flow.tcl).

3. Stages
=========

Built with ``make`` from the floorplan at commit 7aa82f1 (synthesis
unchanged); placement at 4 threads, the tree at 6 and the global route at
7, each beside a rev B route at 8 threads, so their times are not
comparable with the last build's. WNS and TNS in ps at SS, functional
mode, on placement parasitics up to the tree and global-route parasitics
after.

.. table:: Stage figures, this build against runs/slice_rebuild.rst

   ==========================  ==================  ==================  ==========  =========
   Stage                       This build          Last build          Time        Peak
   ==========================  ==================  ==================  ==========  =========
   Floorplan                                                           0.5 min     1.2 GB
   Placement, repaired         -42.3 / -49.5       -43.3 / -43.3       19.8 min    2.1 GB
   Tree, before repair         -57.7 / -9,482      -72.0 / -28,296
   Tree, repaired              -84.0 / -5,001      -81.4 / -10,489     22.0 min    2.6 GB
   Global route                -122.3 / -18,540    -315.8 / -32,686
   Global route, repaired      -38.4 / -3,878      -49.8 / -16,116     50.0 min    3.8 GB
   Hold buffers (tree, route)  5,050 + 1,068       5,726 + 1,032
   ==========================  ==================  ==================  ==========  =========

The chain ends moved from 184.9 to 1.4 um from ``scan_out[0]`` and from
293.8 to 94.1 um from ``scan_out[1]`` (Manhattan, from the flop's origin);
chain 1 holds no flop nearer its pin. The port registers came out from
-14.3 to +16.2 ps (inputs) and -10.9 to +14.8 ps (outputs) about a
register mean of 407.3 ps at the tree. The SRAM buffers' clocks came in at
454.0 and 458.6 ps after the move, against 431.6 and 437.2 ps in the last
build.

4. Detailed route
=================

One call of the router at twelve threads, alone on the machine
(``make THREADS=12 route-slice``): 31,571 violations after pass 0, then
3,441, 2,165, 25 and **0 after pass 4**, in 60.4 minutes at 48.9 GB peak
(``/usr/bin/time -v``). The M4 spacings at the SRAM stacks are gone.

.. table:: Router violations after each pass

   ====  ============  ================
   Pass  This build    Last build
   ====  ============  ================
   0     31,571        31,272
   1     3,441         3,495
   2     2,165         2,176
   3     25            26
   4     0             5
   ====  ============  ================

5. Fill, extraction and trim
============================

The final report on the extracted route read -34.0 ps of setup at SS
(TNS -1,088 ps), against -40.9 ps (-2,392 ps) in the last build. The trim
(``build/irc_slice/reports/trim_end.scenes.rpt``) then swapped 453 buffer
flavours on 179 input paths:

.. code-block:: text

   trim_start func_SS   setup    -34.0 ps  hold    -62.2 ps  slew misses      1
   trim_start func_FF   setup     71.1 ps  hold    -50.4 ps  slew misses      0
   trim_end   func_SS   setup    -34.0 ps  hold    -50.7 ps  slew misses      1
   trim_end   func_FF   setup     71.1 ps  hold    -46.1 ps  slew misses      0

The worst setup endpoints are now lane paths, not the inputs. The hold
misses that remain are input paths with too few buffers to slow.
``scripts/scan_shift.sh irc_slice build/irc_slice/6_final.v`` passes on
the final netlist (two chains of 9,624 flops, 9,625 bits compared on each,
no error, 90 s). ``scripts/clock_report.tcl`` on the extracted database
gives the flops from 301.8 to 438.9 ps at SS (mean 394.6, spread 83.9 ps,
against 246.7 to 452.9 in the last build) and the SRAMs from 324.1 to
481.1 ps.

6. Sign-off
===========

``signoff run signoff/irc_slice.toml -j 8 --record`` (signoff 1.6d) at
commit 7aa82f1, 43 minutes: **SIGNOFF FAIL, 25 checks pass; failed:
routing; open: slack, electrical.** The routing check fails only on its
pending row: nothing fails under it any more, and the row is removed, so
that 26 checks pass.

.. table:: Sign-off figures, this build against runs/slice_rebuild.rst

   ==============================  ==========================  ==========================
   Figure                          This build                  Last build
   ==============================  ==========================  ==========================
   Setup WNS func SS / TT / FF     -34.0 / +44.2 / +69.1 ps    -48.7 / +33.2 / +77.2 ps
   Setup endpoints missed, SS      85 (-0.66 ns)               358 (-3.13 ns)
   Output setup SS                 -17.3 ps at out_data[46]    -18.0 ps at scan_out[1]
   Hold WNS SS / TT / FF           -49.2 / -46.8 / -48.7 ps    -48.9 / -40.8 / -37.0 ps
   Hold endpoints missed, FF       118                         83
   Slew over 150 ps                1 pin (152.8 ps)            45 pins (221.1 ps)
   Clock slew TT                   40.4 ps                     42.2 ps
   Port skew SS / TT / FF          32.8 / 30.2 / 30.4 ps       43.8 / 36.5 / 31.2 ps
   Router violations               0                           2
   DRC / LVS                       0 markers / pass            0 markers / pass
   IR drop VDD / VSS               0.471% / 0.403%             0.405% / 0.402%
   Power at TT                     98.16 mW                    98.55 mW
   Standard cells placed           164,816                     165,640
   ==============================  ==========================  ==========================

The one slew miss is the clock buffer of a channel buffer SRAM
(``clkbuf_macro_163402``) on ``clknet_3_3_0_core_clk_regs``, where the
tree stage hung it one level higher: that net drives 17 leaf buffers and
the two SRAM buffers over 36 x 76 um, under the 120 um at which the split
acts. The hold misses are ``in_data`` inputs whose registers sit on the
late half of the ungated tree; the port skew check places
``in_data_q[73]_reg`` 32.8 ps after the mean at SS, where the tree stage's
estimate had that group at +16.2 ps. The route stage's hold repair, on
global-route parasitics, ended at -13.8 ps (RSZ-0064).

The worst hold path at FF (sign-off's ``timing/func/FF/hold.rpt``) shows
why. ``in_data_q[68]_reg`` is clocked at 267.4 ps (late derate) through
``clkbuf_1_0_0_core_clk_regs`` (BUFx8), ``clkbuf_3_1_0_core_clk_regs``
(13 loads, 65.6 fF) and ``clkbuf_leaf_82_core_clk_regs``, whose stage
takes 52.7 ps with the wire to it, while the reference register
``u_ldl.l_value[22][17]_reg`` is clocked at 204.3 ps (early derate). The
path needs 73.5 ps of data delay and has 24.3 ps: the port, one BUFx4f
hold buffer of the R flavour and the wire.

.. code-block:: text

   clkbuf_3_1_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)   13  65.6 fF  0.2134
   clkbuf_leaf_82_core_clk_regs/Y (BUFx12f_ASAP7_75t_L) 10  14.5 fF  0.2661
   in_data_q[68]_reg/CLK                                              0.2674
   data arrival 0.2293, data required 0.2779, slack -0.0487 (VIOLATED)

7. What is left
===============

- The input registers on the half of the ungated tree under the BUFx8
  ``clkbuf_1_0_0_core_clk_regs`` come in late, where the budget wants them
  early. They need a branch of their own along the port strip, driven from
  the tree's root net with its latency set below the mean, rather than
  leaves of the general tree (the trial of section 1 showed that loading
  that trunk further makes matters worse).
- Hold at the ``in_data`` inputs needs buffers inserted on the routed
  slice, which the threshold trim cannot do: the ECO stage that rev B uses
  (repair on the extracted route, legalization, route) serves rev A too.
- The lane setup paths (``mul_u_s1``, ``digits_s1``, ``x_value``) and 18
  ``out_data`` outputs miss by up to 34.0 and 17.3 ps at SS.
- The net that the SRAM buffers joined needs its own split, or the SRAM
  buffers a copy of that net's driver.

8. Rev B on this rev A
======================

The rev B stage ran on this build's final database (``make THREADS=4
build/irc_slice_revb/7_revb_repair.odb`` beside the sign-off run, then
``make THREADS=12 build/irc_slice_revb/6_final.odb`` alone). The repair
session, with rev B's 10 ps of hold uncertainty and 100 ps on data nets:

.. code-block:: text

   eco_start  func_SS   setup    -34.0 ps  hold    -55.7 ps  slew misses   1729
   eco_start  func_FF   setup     71.1 ps  hold    -51.1 ps  slew misses     39
   eco_repair func_SS   setup     -2.2 ps  hold      7.2 ps  slew misses    124
   eco_repair func_FF   setup     61.6 ps  hold    -21.4 ps  slew misses     22
   [INFO FLW-0081] 2488 instances new, resized or moved

The route stage took the wires of all 161,255 signal nets off and routed
again on the kept guides in one call: 31,604 violations after pass 0,
then 2,027, 1,000, 23, 9, 9 and 0 after pass 6, in 72.6 minutes with
extraction at 48.9 GB peak. The earlier incremental route on rev A's
wires had stopped twice on DRT-1231 at the same scan enable pin
(``g_lane[1].u_lane.vreg[0][66]_reg/SE``) in its third pass, the second
time after that flop's nets were cleared, and was ended.

.. code-block:: text

   final      func_SS   setup    -87.3 ps  hold      2.6 ps  slew misses    317
   final      func_FF   setup     58.4 ps  hold    -24.1 ps  slew misses     23

The ECO check (``scripts/eco_check.py`` on the two final databases)
passes: 2,488 of 164,816 cells changed (1.51%: 1,900 added, 588 resized,
28 moved), the largest move 2.852 um, macros and supply shapes unchanged,
hold buffers 540.6 of 23,038.1 um2 (2.35%; rev A 1.93%), SLVT 7.21%.

The worst setup paths after the route are ``in_data`` inputs: the new
route gave the port net of ``in_data[65]`` 11.4 fF, and the INVx1 that the
SDC puts at the port drives it at 124.5 ps of slew and 57.5 ps, ahead of
the hold buffers that the repair added (-85.7 ps at SS). Routing every net
again moved the input paths' timing by more than the repair's margin.

Rev B sign-off
--------------

``signoff run signoff/irc_slice_revb.toml -j 8 --record`` at commit
64155e4 was ended 25 minutes in, for lack of time. The
checks rtl, gatesim, ir, exceptions, constrained, clocks, sdc, drc,
routing, goals and record were not reached, and runs/signoff.csv was not
written. Passed: lock, design, bench, size, placement, coverage,
structure, grid, equiv (rev B's netlist against rev A's), frozen,
mutants, lvs, crossings, macros, parasitics, corners and power. Open:

.. code-block:: text

   fail setup/func/SS: -0.085669 ns, in_data[65] to in_data_q[65]_reg/D; 68 of 39300 endpoints miss
   fail output_setup/func/SS: -0.002005 ns, out_data[139]_reg/QN to out_data[139]; 5 of 261 endpoints miss
   fail hold/func/TT: -0.013868 ns, in_data[25] to in_data_q[25]_reg/D; 13 of 39300 endpoints miss
   fail hold/func/FF: -0.025393 ns, in_data[63] to in_data_q[63]_reg/D; 151 of 39300 endpoints miss
   fail slew/func/SS: 317 pins over; worst _286463_/A 0.1522 ns (at most 0.1)
   fail slew/func/TT: 31 pins over; worst clkbuf_macro_163402/A 0.1457 ns (at most 0.1)

The same run was made again in full at commit e979c34 (signoff 1.6d, 47
minutes, ``--record``): SIGNOFF FAIL with 26 checks passing, routing, DRC,
IR drop, clocks, rtl and gatesim among them. Slack and electrical stay
open with the figures above. Goals failed only on its pending row
``irc_slice_revb:goals:eco_changed_share``, whose goal passes, and the row
was removed; goals was not run again.
