.. ---------------------------------------------------------------------------
.. slice_fixed.rst : slice rev A laid out again on the fixed RTL
.. ---------------------------------------------------------------------------

===========================================
Slice rev A laid out again on the fixed RTL
===========================================

The covariance unit's port fix (design review C4, runs/rtl_fixes.rst)
changes the slice's netlist, so rev A of the slice is built again by make
from an empty folder, with the flow and thread counts of
runs/slice_repeat.rst (slice RTL and flow at commit f3d80ef; the final
stage's phases run from commit 62afe2d, whose Makefile gives each phase a
marker so that a failed phase restarts on its own). The machine had 15
cores and 47 GB with 24 GB of swap.

1 Stages
========

WNS and TNS at SS in functional mode, in ps. The earlier build is the
rebuild of the RTL before the fix (runs/slice_repeat.rst).

.. table:: Stages of the build on the fixed RTL

   ===========================  ====================  ====================  ===========  ========
   Stage                        Earlier build         This build            Wall time    Peak
   ===========================  ====================  ====================  ===========  ========
   Synthesis, cells             170,109               170,606               about 3 min
   Placement                    -42.3 / -49.5         -46.0 / -46.0         19.4 min     2.1 GB
   Tree, repaired               -84.0 / -5,000.9      -81.0 / -3,937.1      25.1 min     3.2 GB
   Global route, repaired       -38.4 / -3,878.1      -27.9 / -3,713.0      37.7 min     4.9 GB
   Detailed route, violations   31,571, 3,441,        32,042, 3,549,        118.6 min    48.9 GB
   after each pass              2,165, 25, 0          2,162, 11, 3, 3, 0
   Fill and extraction          -34.0 / -1,087.5      -36.4 / -2,120.0      5.2 min      3.1 GB
   ECO start, extracted hold    n/a                   -50.8 / -48.2 /       with the
   SS / TT / FF                                       -45.4                 repair
   ECO repair, legalized        setup +2.0, hold      setup +5.0, hold      12.7 min     5.8 GB
                                +7.6 (SS)             +6.2 / +7.1 / +6.0
   Cells new, resized or moved  899                   997
   ===========================  ====================  ====================  ===========  ========

The starting utilization is 58.2% (58.0% before). The tree put the four
SRAM clock pins behind buffers of their own as before (the factor and
covariance banks with nine delay buffers each, at 388.5 and 403.3 ps
against a register mean of 404.5 ps), and the port registers stand -19.0
to +18.8 ps (inputs) and -5.3 to +31.8 ps (outputs) about that mean. The
global route stage's repair inserted 1,410 slew buffers and 398 hold
buffers for 502 hold endpoints (RSZ-0064: not every hold check within its
margin). No congestion report was written, which the router does only
where a layer overflows.

The detailed route ran the router's whole schedule in one call at twelve
threads and reached 0 violations after its seventh pass. It took 118.6
minutes against 66.1 for the earlier build's five passes; its first pass
alone took 32.8 minutes with the machine's memory full (48.9 GB at peak,
swap barely used).

The ECO's repair on the extracted route (setup and hold at every corner
loaded, hold margin 6 ps) brought the functional mode to setup +5.0 ps at
SS and hold +6.2 / +7.1 / +6.0 ps at SS / TT / FF on placement estimates
for the changed nets, with shift hold +6.8 ps at FF. Two clock pins stay
over their slew limit, the inputs of two driver copies of the sequencer's
gated clock (``clkbuf_1_1_0_u_seq.seq_clk_split3/A`` 166.2 ps and
``..._split2/A`` 163.8 ps against 150 ps at SS), which the repair leaves
alone as clock nets.

The ECO's route took the wires off 163,762 signal nets and ran the router's
whole schedule in one call at twelve threads. A first attempt was stopped
during its second pass at the end of a session; make resumed the phase
from its marker in the next session, and the phase then ran through:

.. code-block:: text

   violations after each pass   31,006   1,985   832   11   0
   route phase                  140.7 min, peak 48.2 GB (12 threads)
   eco_final  func_SS   setup  -25.9 ps  hold  2.9 ps  slew misses 33  worst slew slack -28.4 ps
   eco_final  func_TT   setup   47.1 ps  hold  6.2 ps  slew misses 26
   eco_final  func_FF   setup   80.7 ps  hold  0.8 ps  slew misses 19
   eco_final  shift_SS  setup 9166.5 ps  hold 20.2 ps  (TT 11.8, FF 6.2)

Of the 33 slew misses at SS, 31 are loads of one 68-load data net
(``net57971``, driven by ``wire57973``, a BUFx16f of the R flavour), whose
route the full reroute lengthened (worst 178.4 ps at ``_240025_/B``), and
two are the inputs of the sequencer's split clock drivers
(``clkbuf_1_1_0_u_seq.seq_clk_split3/A`` 169.0 ps, ``..._split2/A``
166.4 ps).

2 The trim phase failed
=======================

The trim phase (8 threads) read the route's figures above, then:

.. code-block:: text

   [FLW-0125] clkbuf_1_1_0_u_seq.seq_clk_split3/A (slew miss) now driven by
              clkbuf_eco_0_clknet_0_u_seq.seq_clk beside clkbuf_1_1_0_u_seq.seq_clk_split2
   [FLW-0125] clkbuf_1_1_0_u_seq.seq_clk_split2/A (slew miss) now driven by
              clkbuf_eco_1_clknet_0_u_seq.seq_clk beside clkbuf_eco_0_clknet_0_u_seq.seq_clk
   [FLW-0127] 724 flavour swaps and 45 leaf swaps kept
   trim_swapped func_SS  setup 3.0 ps  hold -20.0 ps  slew misses 31
   trim_swapped func_TT  setup 55.7 ps hold -33.4 ps
   trim_swapped func_FF  setup 83.8 ps hold -39.8 ps
   [RSZ-0046] Found 438 endpoints with hold violations.
   [RSZ-0032] Inserted 101 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Its clock step, written for an SRAM's clock pin at the end of a long
branch, gave each of the two split clock drivers a buffer of its own, and
so delayed every register below them against the rest of the tree. The
flavour and leaf swaps then worked on hold misses of up to -44 ps (most of
the 724 swaps were of the hold kind), and the hold repair met its cap of
0.05% of the cells. A probe session on the route's database (SS and FF in
functional mode) swapped three leaf buffers to SL and back, under the
SPEF and under placement estimates, and read the same worst hold each
time (+2.9 ps at SS, +0.8 ps at FF), so the swaps themselves are not the
cause.

The trim now splits the slow clock pins of registers and macros only; a
tree cell's clock input keeps its driver and stays a listed slew miss
(FLW-0138). The drivers of data nets over their slew limit get faster
flavours (``trim_slews``, as rev B's trim uses it) in the trim and the
swap phases. The trim, finish and swap phases moved to
flow/irc_slice/trim.tcl with a stamp of their own (commit 56fea23), so
that a change to them does not route the slice again; the trim starts from
copies of the route's files (``7_eco_routed.odb`` and ``.spef``).

3 Sign-off run on the route phase's database
============================================

``signoff run signoff/irc_slice.toml -j 8 --record`` (signoff 1.6d, 63
minutes, at commit 7e78290 of the flow with the pending rows of this
section) on the database, netlist, SPEF and GDS that the ECO's route phase
wrote (the GDS streamed from its DEF by the Makefile's stream rule):

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, placement, grid,
         equiv, crossings, lvs, macros, power, parasitics, corners, mutants,
         gatesim, ir, rtl, drc, exceptions, constrained, clocks, sdc,
         routing, goals
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 33 pins over; worst _240025_/B 0.1784 ns (at most 0.15)
         slew/func/TT: 26 pins over; worst _240025_/B 0.1741 ns
         slew/func/FF: 31 pins over; worst _240025_/B 0.1805 ns
         (shift: the same pins)
   OPEN  slack        35 of 36 items passed
         setup/func/SS: -0.025915 ns, solve_op_a_idx[2]_reg/QN to
         g_lane[2].u_lane.digits_s1[1][3]_reg/D; 30 of 39300 endpoints miss,
         by 0.2111 ns in all
   SIGNOFF OPEN irc_slice (not signed off): 26 passed; open: slack, electrical
   figures: bench_subband_cycles=11226 synth_cells=1.7061e+05 cell_area_um2=22988
            power_mw=98.979 setup_slack_ns=-0.025915 hold_slack_ns=0.00185

Sign-off's setup and hold equal the phase's own report to 0.1 ps. Hold
passes at every corner in both modes (worst +1.85 ps). The mutant check
passes with survivors 4, 7, 26, 31, 97 and 98 listed (runs/mutants.rst).

4 The trim phase again
======================

With the change of section 2 the trim (``make final-slice``, commit
56fea23, 8 threads) read on the same route:

.. code-block:: text

   [FLW-0138] clkbuf_1_1_0_u_seq.seq_clk_split3/A (slew miss) is a tree cell's clock input and keeps its driver
   [FLW-0138] clkbuf_1_1_0_u_seq.seq_clk_split2/A (slew miss) is a tree cell's clock input and keeps its driver
   [FLW-0133] slew trim round 1: 1 swaps kept, 26 pins over their limit
   [FLW-0133] slew trim round 2: 1 swaps kept, 26 pins over their limit
   [FLW-0127] 80 flavour swaps and 3 leaf swaps kept
   trim_swapped func_SS  setup  3.0 ps  hold 2.9 ps  slew misses 26  worst slew slack -19.0 ps
   trim_swapped func_TT  setup 55.7 ps  hold 6.2 ps  slew misses 23
   trim_swapped func_FF  setup 83.8 ps  hold 2.8 ps  slew misses 15
   [RSZ-0033] No hold violations found.
   [FLW-0081] 82 instances new, resized or moved, 0 new, 0 nets joined or rebuilt

On the route's SPEF, with the trim's changed nets on placement
estimates, the data net's driver went from the R to the SL flavour and
left 24 of its loads over 150 ps at SS. The trim then called the router
over the unchanged route (no net had lost its wires), which had taken a
third of its first pass over the whole slice in 8.5 minutes at 44.5 GB
when it was stopped. The trim now keeps the route as it is when it adds
no cell and takes no net's wires (FLW-0139, commit cc71aa5), and
``make final-slice`` ran the trim (8.1 min, 5.7 GB), the finish (7.9 min)
and the swap (7.4 min) phases:

.. code-block:: text

   eco_final  func_SS   setup  3.4 ps  hold -6.9 ps  slew misses 2  worst slew slack -19.0 ps
   eco_final  func_TT   setup 56.3 ps  hold -4.9 ps  slew misses 2
   eco_final  func_FF   setup 84.1 ps  hold -4.9 ps  slew misses 2
   [FLW-0127] 83 flavour swaps and 2 leaf swaps kept
   eco_swap   func_SS   setup  3.4 ps  hold  2.5 ps  slew misses 2  worst slew slack -19.0 ps
   eco_swap   func_TT   setup 56.3 ps  hold  4.3 ps  slew misses 2
   eco_swap   func_FF   setup 84.1 ps  hold  2.0 ps  slew misses 2
   eco_swap   shift     hold 22.4 / 11.8 / 6.2 ps at SS / TT / FF

The trim read 24 of the data net's loads still over the limit with the
SL driver; on the finish phase's extraction none is, at any corner. The
two slew misses left are the split clock drivers' inputs (169.0 and
166.4 ps at SS). Hold read 9 to 10 ps worse on the new
extraction than the trim had read with its swapped cells' nets on
placement estimates, and the swap phase, which times on the extracted
parasitics alone, brought it back.

5 Timing checks of the final database
=====================================

``signoff run signoff/irc_slice.toml --only slack,electrical,clocks -j 6``
with an output folder of its own (signoff 1.6d, at commit d9b4b91 with
the slice's slack row taken out of signoff/pending), on the swap phase's
database and the finish phase's SPEF:

.. code-block:: text

   FAIL  slack       34 of 36 items passed
         hold/func/FF:  -0.001755 ns, in_data[58] to in_data_q[58]_reg/D;
                        5 of 39300 endpoints miss, by 0.003919 ns in all
         hold/shift/FF: the same
   OPEN  electrical  7 of 13 items passed
         slew/func/SS: 2 pins over; clkbuf_1_1_0_u_seq.seq_clk_split3/A 0.169 ns,
                       clkbuf_1_1_0_u_seq.seq_clk_split2/A 0.1663 ns
         slew/func/TT: 2 pins over (0.1667, 0.1639 ns)
         slew/func/FF: 6 pins over; the two above (0.1676, 0.1648 ns) and
                       clkbuf_leaf_27 to _30_u_cov.u_clock_gate.gated_clk/A
                       (0.1535 to 0.1574 ns)
         (shift: the same pins)

The clocks check had not given its verdict when this record was written.
Setup passes at every corner. Sign-off reads hold at FF 3.8 ps worse than
the swap phase's +2.0 ps, at five input registers; the swap's guard of 2 ps (set when the two differed by
1.0 ps, runs/slice_eco_trim.rst) does not cover it. The slack row is back
in signoff/pending with these figures.

The views (``make abstract-slice``, one corner a session) and the GDS
(``make gds-slice``) of this database are written. The top has not been
built on them.

7 The build again on a new machine
==================================

The build folder of sections 1 to 5 was lost with its machine. ``make
final-slice`` built the slice again from an empty folder on a new machine
of the same kind (15 cores, 47 GB, 24 GB of swap), at commit a04bdc5 up to
the ECO's route and commit f5fd536 from the trim on. At the same
thread counts every stage repeated the figures of sections 1 and 2
exactly:

.. table:: Stages of the build on the new machine

   ===========================  ========================  ===========  ========
   Stage                        Figures                   Wall time    Peak
   ===========================  ========================  ===========  ========
   Synthesis, cells             170,606                   about 3 min
   Floorplan                                              0.4 min      1.2 GB
   Placement                    -46.0 / -46.0             12.0 min     2.1 GB
   Tree, repaired               -81.0 / -3,937.1          15.4 min     3.2 GB
   Global route, repaired       -27.9 / -3,713.0          31.6 min     4.9 GB
   Detailed route, violations   32,042, 3,549, 2,162,     73.5 min     48.9 GB
   after each pass              11, 3, 3, 0
   Fill and extraction          -36.4 / -2,120.0          3.8 min      3.1 GB
   ECO start, extracted         setup -39.4, hold -50.8   with the
   (SS)                         (TT -48.2, FF -45.4)      repair
   ECO repair, legalized        setup +5.0, hold +6.2 /   11.8 min     5.8 GB
                                +7.1 / +6.0 (SS/TT/FF)
   Cells new, resized or moved  997
   ECO route, violations        31,006, 1,985, 832, 11,   83.9 min     49.0 GB
   after each pass              0
   ECO route, extracted (SS)    setup -25.9, hold +2.9    with the
                                (FF hold +0.8), 33 slew   route
                                misses
   Trim                         80 flavour and 3 leaf     5.3 min      5.7 GB
                                swaps, 82 cells, no
                                router call (FLW-0139)
   Finish, extracted (SS)       setup +3.4, hold -6.9     7.2 min      5.0 GB
                                (TT -4.9, FF -4.9)
   Swap (SS)                    setup +3.3, hold +6.4     12.9 min     5.0 GB
                                (TT +6.4, FF +3.0);
                                241 flavour and 16 leaf
                                swaps, 254 cells
   ===========================  ========================  ===========  ========

The detailed route took 73.5 minutes against 118.6 for the same seven
passes in section 1, with nothing else running on the machine.

WNS and TNS in ps at SS in functional mode, from each stage's own report;
wall time and peak resident memory from ``/usr/bin/time`` (GB of 10^9
bytes). Up to the ECO's route the figures equal those of sections 1 and 2
and of section 4's route. From the trim on the commit differs: the trim
gives a clock net's driver a faster flavour where a tree cell's clock
input misses its slew limit (FLW-0140 to FLW-0142), and the swap phase
works on hold up to 6 ps in place of 2 ps, since sign-off read hold at FF
3.8 ps worse than the swap phase in section 5. The clock step found the
root net's driver, ``clkbuf_0_u_seq.seq_clk``, already a BUFx24 of the
fastest flavour (FLW-0140), and changed nothing.

The finish and swap rows of the table, the swap phase's figures below, the
timing checks alone and the clock report of this section are of a final
database on which 222 nets had no wires (section 9); they do not stand,
and section 10 gives those of the mended trim.

.. code-block:: text

   eco_swap   func_SS   setup  3.3 ps  hold  6.4 ps  slew misses 2  worst slew slack -19.0 ps
   eco_swap   func_TT   setup 56.3 ps  hold  6.4 ps  slew misses 2  worst slew slack -14.4 ps
   eco_swap   func_FF   setup 84.1 ps  hold  3.0 ps  slew misses 2  worst slew slack -12.0 ps
   eco_swap   shift     hold 19.3 / 11.8 / 6.2 ps at SS / TT / FF

Views (``make abstract-slice``, one corner a session) and the GDS (``make
gds-slice``) were written from this database.

Timing checks alone (``signoff run signoff/irc_slice.toml --only
slack,electrical,clocks -j 6``, own output folder, at commit f5fd536):

.. code-block:: text

   FAIL  slack       36 of 37 items passed
         pending/*: nothing fails under the pending row irc_slice:slack: remove the row
   OPEN  electrical  7 of 13 items passed
         slew/func/SS: clkbuf_1_1_0_u_seq.seq_clk_split3/A 0.169 ns, split2/A 0.1663 ns
         slew/func/TT: the same pins, 0.1667 and 0.1639 ns
         slew/func/FF: the same pins, 0.1676 and 0.1648 ns, and
                       clkbuf_leaf_27 to _30_u_cov.u_clock_gate.gated_clk/A, 0.1535 to 0.1574 ns
         (shift: the same pins)
   PASS  clocks      10 of 10 items passed
   figures: period_ns=0.943 setup_slack_ns=0.003375 hold_slack_ns=0.001602

Setup and hold pass at every corner in both modes (setup +3.4 ps, hold
+1.6 ps), so the slack row left signoff/pending. Sign-off reads hold at FF
1.4 ps worse than the swap phase's +3.0 ps.

``scripts/clock_report.tcl`` on this database (SS, extracted) reads the
flops at 274.7 to 431.2 ps, mean 385.4 ps, and the SRAMs at 329.5 to
418.3 ps, mean 397.6 ps: the mean that the top's tree balances to
(``slice_register_latency`` in flow/irc_top/clock.tcl) stands.

8 The root net's slew
=====================

The two pins over 150 ps at every corner are the inputs of two copies of
the first-level buffer ``clkbuf_1_1_0_u_seq.seq_clk``, which the tree's net
split (``split_wide_clock_nets``, flow/lib/clock.tcl) made and hung on the
parent net, the root net ``clknet_0_u_seq.seq_clk``. A probe of the tree
stage's database read that net's driver, a BUFx24 at (137.9, 59.4) um,
driving eight first-level buffers and copies spread over x 42 to 234 um and
y 22 to 110 um; ``split2`` stands at (228.2, 87.5) and ``split3`` at
(227.4, 109.9) um, at the far end of the net. A faster flavour does not
exist for the driver, and a flavour swap of the copies gained about 3 ps
of slew on placement estimates in a scratch session while it moved hold
by about 11 ps. The mend is a split of the root net itself at the tree
stage, so that no driver of the tree carries the whole spread; it changes
the tree and every stage after it, and has not been made.

A probe of the other way, a copy of the root driver fed from the clock
gate's output that drives ``split2`` and ``split3`` alone, was made on the
finish phase's database of section 10 in a scratch session (SPEF for the
nets it did not touch, placement estimates for the others, with and
without an incremental global route open). It read the same 16.4 ps at
both pins for a copy placed beside the root and for one 100 um away, so
the new nets were timed without wires, and it gives no figure to judge
the copy by.

9 The trim's lost wires
=======================

A full sign-off run of the final database of section 7 (``signoff run
signoff/irc_slice.toml -j 6 --record``, own output folder, commit
cf78ab5) failed its LVS check before it ended:

.. code-block:: text

   FAIL  lvs  6 of 7 items passed
         fail opens: 222 of 166879 nets open: in_data[118] (hold58086/A on M1
         at 46.531 10.458 um does not reach port in_data[118]), in_data[232],
         in_data[243], in_data[251], in_data[77] and 217 more

design, bench, coverage, size, placement, structure, grid, equiv and
crossings had passed; the run was stopped there, since its database was
wrong. A scan of the databases (odb, every signal and clock net of two or
more pins) found no net without wires on the ECO route's database
(``7_eco_routed.odb``) and 222 on the trim's and on the final one: the
nets of the cells that the trim had swapped to another flavour, and of
cells whose swap it had tried and taken back. The cells kept their places
and their pin shapes (the R, L and SL masters of a cell have the same
LEF pins). The trim made its swaps while an incremental global route was
open, and the global router's end of that route took the wires of every
net whose cells had changed; the trim counted only the wires that it
took off itself (0), and so kept the route as it was (FLW-0139) and left
those nets open. The finish phase extracted them with no wires, so the
timing figures of section 7 and of its sign-off check are of a database
with 222 unrouted nets and do not stand. The swap phase, which opens no
incremental route, took no wires.

Mend (commit 7cafa41): the trim makes every flavour swap with no
incremental route open, and opens one only for the changes that need
wires (split clock loads, chain buffers, hold buffers); it counts the nets
without wires after the route closes and calls the router for any
(FLW-0143); the finish and swap phases stop when a net of two or more
pins has no wires (``require_wires``, FLW-0144). That check failed on a
copy of the old trim database (222 nets, exit 1) and passed on the ECO
route's database (FLW-0145, exit 0).

10 The final database with the mended trim
===========================================

``make final-slice abstract-slice gds-slice`` at commit 7cafa41 ran the
trim, finish and swap phases again on the same ECO route (8 threads), then
the views (one corner a session) and the GDS:

.. code-block:: text

   [FLW-0142] 0 clock drivers with a faster flavour
   [FLW-0127] 80 flavour swaps and 3 leaf swaps kept
   [FLW-0082] wires of 0 nets taken off
   [FLW-0081] 82 instances new, resized or moved, 0 new, 0 nets joined or rebuilt
   [FLW-0143] 0 nets of two or more pins without wires
   [FLW-0139] no new cell and no net without wires: the route is kept as it is
   trim   5.7 min, 6.0 GB
   finish (FLW-0145: every net of two or more pins has wires), 4.8 min, 5.4 GB
   eco_final  func_SS  setup  3.0 ps  hold 2.9 ps  slew misses 26  worst slew slack -19.0 ps
   eco_final  func_TT  setup 55.7 ps  hold 6.2 ps  slew misses 23
   eco_final  func_FF  setup 83.8 ps  hold 2.8 ps  slew misses 15
   swap   5.5 min, 5.4 GB: 90 flavour and 6 leaf swaps, 96 cells
   eco_swap   func_SS  setup  3.0 ps  hold 6.2 ps  slew misses 26  worst slew slack -19.0 ps
   eco_swap   func_TT  setup 55.7 ps  hold 6.4 ps  slew misses 23
   eco_swap   func_FF  setup 83.8 ps  hold 2.9 ps  slew misses 15
   eco_swap   shift    hold 20.1 / 11.8 / 6.2 ps at SS / TT / FF

The trim made the same 82 changes as in section 7, and with every wire
kept the finish phase's extraction reads what the trim read. The data
net of section 4 is back among the slew misses: its driver,
``wire57973``, a BUFx16f that the trim took from the R to the SL
flavour, leaves 24 of its 69 pins over 150 ps, which the earlier finish
had not seen while the net had no wires.

Full sign-off run (``signoff run signoff/irc_slice.toml -j 6 --record``,
own output folder, signoff 1.6d, at commit 7cafa41 with the slack row
out of signoff/pending; 45 minutes):

.. code-block:: text

   PASS design, bench, coverage, size, structure, placement, grid, equiv,
        crossings, lvs (7 of 7), power, parasitics, slack (36 of 36), macros,
        corners, ir, rtl, gatesim (22 of 22), exceptions, constrained,
        clocks, sdc, mutants, drc, routing, goals
   OPEN electrical  7 of 13 items passed
        slew/func/SS: 26 pins over; worst clkbuf_1_1_0_u_seq.seq_clk_split3/A 0.169 ns,
                      _240025_/B 0.1677 ns
        slew/func/TT: 26 pins over; worst _240025_/B 0.1689 ns
        slew/func/FF: 30 pins over; worst _240025_/B 0.1775 ns; the four
                      clkbuf_leaf_27 to _30_u_cov.u_clock_gate.gated_clk/A, 0.1535 to 0.1574 ns
        (shift: the same pins)
   figures: setup_slack_ns=0.002613 hold_slack_ns=0.003462 power_mw=98.986
            cell_area_um2=22988 wire_length_um=1.1222e+06 timed_endpoints=79122
   SIGNOFF OPEN irc_slice (not signed off): 26 passed; open: electrical

Setup passes by 2.6 ps and hold by 3.5 ps at every corner in both modes;
DRC, LVS, IR, routing, equivalence and the clock checks pass. The slice is
not signed off: 26 pins at SS and TT and 30 at FF are over the 150 ps slew
limit, of three causes, each of which needs a driver split with new wires
(the 69-pin data net, the tree's root net of section 8, and at FF the
covariance unit's gated-clock leaf inputs). The trim splits only slow
clock pins of registers and macros and keeps the route when it adds no
cell, so it made none of them. The row irc_slice:electrical in
signoff/pending carries these figures.

``scripts/clock_report.tcl`` on this database (SS, extracted) reads the
flops at 274.7 to 431.2 ps, mean 385.8 ps, and the SRAMs at 329.5 to
418.3 ps, mean 397.6 ps. The top's tree balances to 385.4 ps
(``slice_register_latency``, flow/irc_top/clock.tcl), 0.4 ps under this
mean; the constant was left as it is.

11 Rev B trim on this database
==============================

``make build/irc_slice_revb/7_revb_trim_placed.odb`` at commit 9250a5e
(the trim phase of flow/irc_slice/revb.tcl, 6 threads, 14.2 min, 5.8 GB)
on the final database of section 10, its SPEF and rev B's constraints
(10 ps hold uncertainty, 100 ps slew limit on data nets):

.. code-block:: text

   trim_swapped  func_SS  setup  3.0 ps  hold  2.5 ps  slew misses 586  worst slew slack -69.0 ps
   trim_swapped  func_FF  setup 83.8 ps  hold -2.1 ps  slew misses 130
   [FLW-0127] 432 flavour swaps kept
   repair_design: 343 slew violations, 325 buffers in 339 nets, 5 resized
   repair_timing -hold: 24 endpoints, 13 hold buffers
   [ERROR DPL-0036] (caught) output48918 and output48944 found no site
   [FLW-0085] 2 resized cells found no site within reach and keep their rev A master
   [FLW-0081] 783 instances new, resized or moved, 341 new, resized to another size or moved
   [FLW-0082] wires of 264 nets taken off
   trim_legal    func_SS  setup  3.0 ps  hold -3.6 ps  slew misses 212  worst slew slack -69.0 ps
   trim_legal    func_TT  setup 55.7 ps  hold -4.3 ps  slew misses  24
   trim_legal    func_FF  setup 83.8 ps  hold -4.8 ps  slew misses  22
   trim_legal    shift    hold 15.1 / 7.3 / 2.0 ps at SS / TT / FF

These are placement estimates for the new nets, with rev B's hold
uncertainty. The route phase of rev B, which takes the router over the
whole slice (44 GB in runs/slice_eco_trim.rst), was not run: the top's
detailed route and ECO shared the machine. Rev B of this database has no
routed figure and no sign-off run.

12 Not run
==========

A split of the three slow nets of section 10 (with the router's run over
the whole slice that it brings), the route, finish and swap phases of
rev B and its sign-off run, and the top on these views to sign-off.

13 The build on a third machine, with the ECO's splits
======================================================

The build folder of sections 7 to 12 was lost with its machine. ``make
final-slice`` built the slice again from an empty folder on a new machine
of the same kind (15 cores, 47 GB, 24 GB of swap), at commit 1c3000f. Up
to the fill and extraction the flow is that of section 7, and every stage
repeated its figures:

.. table:: Stages up to the fill on the third machine

   ===========================  ========================  ===========  ========
   Stage                        Figures                   Wall time    Peak
   ===========================  ========================  ===========  ========
   Floorplan                                              0.3 min      1.2 GB
   Placement                    -46.0 / -46.0             8.7 min      2.2 GB
   Tree, repaired               -81.0 / -3,937.1          11.9 min     3.3 GB
   Global route, repaired       -27.9 / -3,713.0          22.2 min     5.0 GB
   Detailed route, violations   32,042, 3,549, 2,162,     70.0 min     49.9 GB
   after each pass              11, 3, 3, 0
   Fill and extraction          -36.4 / -2,120.0          3.3 min      3.2 GB
   ===========================  ========================  ===========  ========

WNS and TNS in ps at SS in functional mode, from each stage's own report;
wall time and peak resident memory from ``/usr/bin/time``.

The ECO's repair phase now splits, before its repair and on the fill
phase's extraction (flow/irc_slice/eco.tcl):

- every data net of 16 loads or more, driven by a buffer or inverter,
  whose worst load slew is 120 ps or more (the repair's 20% margin under
  the 150 ps limit): a copy of the driver on the same input net drives the
  half of the loads farther from it, from that half's centre. The route
  phase routes every signal net again, which lengthened the 68-load net of
  section 1 from under the limit to 178.4 ps, and the repair reads such a
  net on placement estimates, shorter still;
- every clock net whose worst load slew is 140 ps or more: its driver
  takes the next faster flavour, or where it has the fastest one the next
  size; where a load is over 150 ps, or no faster master exists, the loads
  at 140 ps or more go to a copy of the driver on the same input net,
  placed beside it. The copy stays beside the driver, since the clock gate
  ahead of the sequencer's root (ICGx1, 167 ps at SS into 11.5 fF) must
  drive no long wire; the split net loses its wires, which the route
  phase then makes, while the tree's other nets keep theirs.

A second pass of the tree's own net split (``split_wide_clock_nets``) at
the tree stage was written first and taken out before the tree ran: it
moves a split net's driver and its copy to their groups' centres, so the
sequencer's clock gate would have driven two BUFx24 over some 130 um.

Driver copies made in a scratch session on the tree's database took
``[ERROR EST-0104] inconsistent parasitics state`` at the next
``repair_design`` when ``estimate_parasitics`` had run before the edits,
and none when the edits came first, as in the phase; a call of
``est::estimate_parasitic_net`` on a new net crashed that session (signal
11 in ``computeAverageCutResistance``). The new nets are therefore timed
without wires during the repair and the legalization, and get their first
extracted figure after the route phase.

The repair phase (8.6 min, 6.3 GB):

.. code-block:: text

   eco_start  func_SS  setup -39.4 ps  hold -50.8 ps  slew misses 30  worst slew slack -24.3 ps
   eco_start  func_TT  setup  35.1 ps  hold -48.2 ps  slew misses 24
   eco_start  func_FF  setup  77.5 ps  hold -45.4 ps  slew misses 18
   [FLW-0146] net39759: 25 loads, 128.0 ps on the route: 13 moved to place39759_eco_split
   [FLW-0146] net40805: 59 loads, 120.9 ps on the route: 30 moved to place40805_eco_split
   [FLW-0146] net43665: 19 loads, 130.4 ps on the route: 9 moved to place43665_eco_split
   [FLW-0146] net38683: 68 loads, 174.3 ps on the route: 34 moved to place38683_eco_split
   [FLW-0122] clock driver clkbuf_0_u_seq.seq_clk, 168.8 ps: BUFx24 L to SL
   [FLW-0151] clock net clknet_0_u_seq.seq_clk, 168.8 ps: 3 of 8 loads to clkbuf_0_u_seq.seq_clk_eco_split
   [FLW-0122] clock driver clkbuf_2_0__f_u_cov.u_clock_gate.gated_clk, 152.0 ps: BUFx24 L to SL
   [FLW-0151] clock net clknet_2_0__leaf_u_cov.u_clock_gate.gated_clk, 152.0 ps: 6 of 18 loads to its copy
   eco_legal  func_SS  setup   5.0 ps  hold   6.8 ps  slew misses 0
   eco_legal  func_TT  setup  55.9 ps  hold   7.7 ps  slew misses 0
   eco_legal  func_FF  setup  83.0 ps  hold   6.0 ps  slew misses 0
   eco_legal  shift    hold 19.5 / 12.0 / 6.8 ps at SS / TT / FF
   [FLW-0081] 2378 instances new, resized or moved
   [FLW-0082] wires of 2179 nets taken off

``net38683`` is the 68-load net of section 1 under a new number (its
driver a BUFx16f at 174.3 ps at SS on the detailed route's extraction).
The legalized figures are placement estimates for the changed nets and
none for the new ones.

The route phase took the wires off every signal net and ran the router's
whole schedule at twelve threads (68.9 min, 49.0 GB):

.. code-block:: text

   violations after each pass   31,248   2,022   852   18   4   4   0
   eco_final  func_SS  setup -70.2 ps  hold  2.9 ps  slew misses 4  worst slew slack -39.4 ps
   eco_final  func_TT  setup  14.6 ps  hold -4.4 ps  slew misses 2
   eco_final  func_FF  setup  61.2 ps  hold -11.2 ps slew misses 2
   eco_final  shift    hold 20.3 / 12.0 / 6.3 ps at SS / TT / FF

No clock pin is over its limit any more, and no load of the split data
nets. The four slew misses at SS are the two loads of a 3-load net
driven by an AND3x4 of the fastest flavour (``_225871_``, 26.6 fF on the
route: ``place40215/A`` 189.4 ps and ``place40200/A`` 188.1 ps) and the
port net of ``in_data[33]`` (13.8 fF; the port 152.4 ps, the hold buffer
``hold59164/A`` 155.5 ps). Both are nets of fewer than 16 loads whose
route the full reroute lengthened beyond the repair's estimates. The worst
setup paths (a probe session on the route's database and SPEF, SS,
functional mode) are the input words: ``in_data[33]`` reaches its
register through the three hold buffers that the repair gave it at FF
(a BUFx2 driving the port net's 13.8 fF at 61.8 ps), and the lanes'
``digits_s1`` registers from ``solve_op_col[1]_reg`` and
``ldl_op_req_reg`` through the AND3x4 net above (60.2 ps of wire to
``place40215``). The build of section 7 read setup -25.9 ps at this
point; this repair changed 2,378 cells against 997 there.

The trim phase (8 threads, commit 1c3000f) on that route:

.. code-block:: text

   [FLW-0133] slew trim round 1: 0 swaps kept, 4 pins over their limit
   [FLW-0127] 204 flavour swaps and 23 leaf swaps kept
   [FLW-0132] hold50956, hold59165, hold50923 removed (in_data_q[71], [33], [66])
   trim_legal  func_SS  setup  3.0 ps  hold 5.3 ps  slew misses 4  worst slew slack -39.4 ps
   trim_legal  func_TT  setup 53.9 ps  hold 4.2 ps  slew misses 2
   trim_legal  func_FF  setup 79.4 ps  hold 1.2 ps  slew misses 2
   [FLW-0081] 247 instances new, resized or moved, 10 new, 3 nets joined or rebuilt
   [FLW-0143] 22 nets of two or more pins without wires

These are placement estimates for the trim's changed nets. With 22 nets
to route, the trim called the router over the whole slice: violations
141, 53, 5, 5, 0 after its five passes, 45 min of the phase's 52.3 min,
47.6 GB at peak. Then ``make final-slice abstract-slice gds-slice``:

.. code-block:: text

   finish (4.3 min; FLW-0145: every net of two or more pins has wires)
   eco_final  func_SS  setup  1.8 ps  hold 4.9 ps  slew misses 4  worst slew slack -39.4 ps
   eco_final  func_TT  setup 53.1 ps  hold 4.2 ps  slew misses 2
   eco_final  func_FF  setup 78.7 ps  hold 1.7 ps  slew misses 2
   swap (6.3 min): 138 flavour and 11 leaf swaps, 149 cells
   eco_swap   func_SS  setup  3.0 ps  hold 6.5 ps  slew misses 4  worst slew slack -39.4 ps
   eco_swap   func_TT  setup 53.1 ps  hold 7.0 ps  slew misses 2  worst slew slack -25.9 ps
   eco_swap   func_FF  setup 78.7 ps  hold 1.7 ps  slew misses 2  worst slew slack -19.1 ps
   eco_swap   shift    hold 20.2 / 11.4 / 6.4 ps at SS / TT / FF

The four slew misses are those of the ECO's route above; the trim's slew
step found no faster master for their drivers. The views (one corner a
session) and the GDS are written from this database. Its sign-off run
has not been made. The timing checks alone (``signoff run
signoff/irc_slice.toml --only slack,electrical,clocks -j 6``, own output
folder, signoff 1.6d, at commit 504ae97):

.. code-block:: text

   PASS  slack       36 of 36 items passed
   OPEN  electrical  7 of 13 items passed
         slew/func/SS: 4 pins over; place40215/A 0.1894 ns, place40200/A 0.1881 ns
         slew/func/TT: 2 pins over; place40215/A 0.1792 ns, place40200/A 0.1778 ns
         slew/func/FF: 2 pins over; place40215/A 0.1774 ns, place40200/A 0.1758 ns
         (shift: the same pins)

The clocks check had not given its verdict when the session ended. The
clock pins of section 10 and the 69-pin net's loads are no longer among
the slew misses; the two loads of the AND3x4 net and, at SS, the
``in_data[33]`` port net are.

14 The build on a fourth machine, with the trim's slew buffers
==============================================================

The build folder of section 13 was lost with its machine. ``make
route-slice``, then ``make final-slice abstract-slice gds-slice``, built
the slice again from an empty folder on a new machine of the same kind
(15 cores, 47 GB, 24 GB of swap), at commit 9778f7e. Up to the ECO's route
the flow is that of section 13, and every stage repeated its figures:
placement -46.0 / -46.0 ps, tree -81.0 / -3,937.1 ps, global route
repaired -27.9 / -3,713.0 ps, detailed route 32,042 to 0 violations in
seven passes (57.1 min, 48.8 GB), the ECO repair's four net splits and two
clock-driver copies with the same figures (7.3 min), and the ECO route
31,248 to 0 violations in seven passes (68.6 min, 49.0 GB) with setup
-70.2 ps and the same four slew misses at SS.

The trim (flow/irc_slice/trim.tcl, commit 9778f7e) now gives each data
pin that is still over its slew limit after the flavour swaps a buffer
(BUFx6f, L flavour) for part of its net (``buffer_slow_data_pins``,
flow/lib/trim.tcl): where the net's driver, a cell's output or an input
port, is itself over the limit, the buffer stands beside the driver and
takes every load; otherwise it stands halfway between the driver and the
centre of the loads over the limit, and takes those loads. A smoke run on
the placed slice (SS, placement estimates, a 60 ps limit set only for the
run) took two loads of one net from 130.7 and 127.9 ps to 50.2 and
49.3 ps and legalized both buffers. The trim phase (8 threads, 51.9 min,
48.9 GB at peak):

.. code-block:: text

   trim_start    func_SS  setup -70.2 ps  hold  2.9 ps  slew misses 4  worst slew slack -39.4 ps
   [FLW-0133] slew trim round 1: 0 swaps kept, 4 pins over their limit
   [FLW-0127] 204 flavour swaps and 23 leaf swaps kept
   [FLW-0154] _165233_ (loads over the limit): 2 loads moved to slewbuf_eco_0 at (105.2, 84.2) um
   [FLW-0154] in_data[33] (driver over the limit): 1 loads moved to slewbuf_eco_1 at (42.6, 0.0) um
   [FLW-0132] hold59165, hold50956, hold50923 removed (in_data_q[33], [71], [66])
   [FLW-0081] 250 instances new, resized or moved, 13 new, 3 nets joined or rebuilt
   trim_legal    func_SS  setup  3.0 ps  hold 5.3 ps  slew misses 0
   trim_legal    func_TT  setup 53.9 ps  hold 4.2 ps  slew misses 0
   trim_legal    func_FF  setup 79.4 ps  hold 2.1 ps  slew misses 0
   [FLW-0143] 27 nets of two or more pins without wires
   router over the whole slice: 161, 52, 53, 5, 5, 0 violations (44.1 min)

``_165233_`` is the AND3x4 net of section 13 under a new number (its
loads ``place40215/A`` and ``place40200/A``); the legalization moved
``slewbuf_eco_1`` from the port's edge into the first rows. The
``trim_legal`` figures are placement estimates for the changed nets.
Then the finish (3.4 min) and swap (6.2 min) phases:

.. code-block:: text

   finish (FLW-0145: every net of two or more pins has wires)
   eco_final  func_SS  setup  2.7 ps  hold -4.2 ps  slew misses 0
   eco_final  func_TT  setup 53.8 ps  hold -0.5 ps  slew misses 0
   eco_final  func_FF  setup 79.3 ps  hold  0.9 ps  slew misses 0
   swap: 137 flavour and 11 leaf swaps, 148 cells
   eco_swap   func_SS  setup  3.1 ps  hold 6.5 ps  slew misses 0
   eco_swap   func_TT  setup 53.8 ps  hold 7.0 ps  slew misses 0
   eco_swap   func_FF  setup 79.3 ps  hold 2.0 ps  slew misses 0
   eco_swap   shift    hold 20.2 / 11.4 / 6.4 ps at SS / TT / FF

These are the phases' own readings on the finish phase's extraction. The
views (one corner a session) and the GDS are written from this database,
and ``doc/images/irc_slice_route.png`` is drawn from its DEF.

``scripts/clock_report.tcl`` on this database (SS, extracted) reads the
flops at 283.3 to 432.4 ps, mean 387.0 ps, and the SRAMs at 331.6 to
419.5 ps, mean 399.9 ps; the top's tree now balances to 387.0 ps
(``slice_register_latency``, flow/irc_top/clock.tcl).

A first full sign-off run (``signoff run signoff/irc_slice.toml -j 6
--record``, signoff 1.6d, commit 9778f7e) on this database gave SIGNOFF
FAIL on ``electrical`` alone, and only because nothing failed any more
under the pending row ``irc_slice:electrical``; every other check passed.
With that row removed, the run again at commit c5550a2 (41 min, own
output folder):

.. code-block:: text

   PASS  lock, design, bench, coverage, size, placement, structure, grid,
         equiv, crossings, lvs, macros, power, electrical (13 of 13),
         parasitics, slack (36 of 36), corners, rtl, gatesim, ir,
         exceptions, constrained, clocks, sdc, drc, mutants, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: period_ns=0.943 setup_slack_ns=0.00293 hold_slack_ns=0.003328
            cell_area_um2=23088 wire_length_um=1.1258e+06 power_mw=99.04
   SIGNOFF PASS irc_slice: 28 passed

The figures are in runs/signoff.csv. The DRC check ran the kit's deck on
94 of the die's 468 windows, as the command samples them.
