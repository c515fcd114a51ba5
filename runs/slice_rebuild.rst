.. ---------------------------------------------------------------------------
.. slice_rebuild.rst : slice rebuilt from synthesis with the causes of the
..                     last build's misses removed
.. ---------------------------------------------------------------------------

==========================================================================
Slice rebuilt from synthesis: pin access, port clocks, tree leaves
==========================================================================

The slice of runs/slice_closure.rst left its first detailed-route pass with
42,807 violations, setup and hold in conflict at the ``in_data`` inputs,
one clock pin at 87.6 ps of slew at TT and the scan enable's tree at up to
299 ps at the lane clock gates. Each of these was read on that build's
databases and reports before this rebuild; this record gives what was read,
the change made for it and the result.

1. What the last build showed
=============================

M2 end-of-line keep-outs are between the pins of one cell
-----------------------------------------------------------

``scripts/drc_by_cell.py`` places each marker of the router's list
(``route_drc.rpt`` of the first pass) on the cell whose row slot holds it,
and checks whether the marker's nets both have a pin on that cell:

.. code-block:: text

   Lef58EolKeepOut on M2: 8823 markers, 8823 on a cell, 0 off cells, 8102 between pins of the one cell they lie on
   master                          markers    cells  per cell
   AO21x1_ASAP7_75t_R                 2607    21339      0.12
   OA222x2_ASAP7_75t_R                2066     4481      0.46
   OA22x2_ASAP7_75t_R                 1072     5579      0.19
   OA211x2_ASAP7_75t_R                 518     2570      0.20
   SDFHx1_ASAP7_75t_L                  507    17455      0.03
   AO221x1_ASAP7_75t_SL                402      392      1.03
   OR3x1_ASAP7_75t_R                   162     2007      0.08
   AO221x1_ASAP7_75t_R                 141      219      0.64
   AND3x1_ASAP7_75t_R                  129     1726      0.07
   AO32x1_ASAP7_75t_R                  117      339      0.35
   OA21x2_ASAP7_75t_R                  102     8348      0.01
   OAI21x1_ASAP7_75t_R                  69     6104      0.01
   XNOR2x2_ASAP7_75t_R                  67     8531      0.01

Nine in ten keep-outs lie between two nets on the pins of the one cell
under them, so neither track supply nor the padding between cells (which
left the count unchanged, runs/slice_closure.rst) reaches them. The and-or
families AO21, AO221, AO222, AO32, OA211, OA22 and OA222 carry 7,256 of
the 8,823, at 0.12 to 1.0 markers a cell against about 0.01 for the simple
gates and 0.03 for the scan flops.

The input registers' clocks
---------------------------

A probe session a corner on the signed-off database (SPEF read back) gave
the clock arrival at every flop:

.. table:: Clock arrival at the flops, late, ps

   ===========================  ==========  ==================  ==================
   Group                        Flops       SS                  FF
   ===========================  ==========  ==================  ==================
   All flops (mean)             19,139      382.6               230.1
   Lane 0 to 3 gated trees      4 x 2,719   380.8 to 393.3      227.0 to 233.4
   Ungated tree                 1,932       331.9 to 392.2      195.1 to 251.6
   ``in_data_q``                256         341.3 to 383.2      205.8 to 244.2
   ``out_data`` registers       255         354.0 to 391.1      213.4 to 251.6
   ===========================  ==========  ==================  ==================

The port budgets count from the registers' mean arrival ('signoff help
timing'). An input register 42 ps early at SS loses that much of its
quarter period, and one 14 ps late at FF needs that much more hold delay
on top of the budget's 5% derate on either clock path; the hold buffers
that FF then asks for cost setup at SS, which is the conflict that the
repair could not settle at 23 endpoints.

Lane 0's ``rst_reg``
--------------------

The tree repair of the last build moved ``rst_reg`` from an upper tree net
to the nearest leaf of the ungated tree, ``clknet_leaf_38_core_clk_regs``,
whose other 18 sinks stand at x 145 to 154 um, y 17 to 21 um, while
``rst_reg`` stands at (159, 116): 31.7 fF on the net and 87.6 ps of slew at
TT at its pin. No leaf of the ungated tree lies near the lanes.

The scan enable
---------------

The slews over 150 ps were on the scan enable's tree (the lane and unit
clock gates' SE pins, 210 to 299 ps, and the A pins of the enable's group
buffers). The placement stage lifts the enable's case analysis while
``repair_design`` buffers it; the route stage's repair ran with the case
analysis in place and so left the enable's tree as placement had estimated
it.

2. Changes
==========

- **And-or cells barred** (``::pin_access_dont_use`` in flow/lib/kit.tcl):
  synthesis maps without AO21, AO221, AO222, AO32, OA211, OA22 and OA222,
  and ``set_cell_rules`` bars them from repair. The netlist grows from
  157,596 to 170,109 cells at synthesis and the cell area with scan flops
  from 20,556 to 22,022 um2 (starting utilization 0.542 to 0.580).
- **Frozen outline**: the floorplan takes the 256.986 x 177.120 um outline
  of the RTL freeze and reports the width that the cell area alone would
  ask for (255.474 um of core against 254.826 um).
- **Port registers' leaves** (``balance_port_registers``, flow/lib/clock.tcl):
  562 flops next to the ports found through buffers and inverters, on 42
  leaves; leaves whose port registers averaged more than 12 ps under the
  registers' mean got 81 BUFx4f delay buffers, which left the port
  registers from -12.1 to +23.4 ps about the mean of 412.5 ps (placement
  parasitics, SS).
- **A leaf of its own for a far stray register**: a register on an upper
  tree net whose nearest leaf of the same root lies more than 30 um away
  gets a BUFx8 beside it (2 registers); 24 moved to a leaf as before.
- **Scan enable at the route stage**: the case analysis on ``scan_en`` is
  lifted around the route stage's ``repair_design`` as it is at placement.
- **Slew margin of 35%** in the route stage's ``repair_design`` (97.5 ps on
  data nets), for the second stepping's 100 ps limit.
- **One router call** with the router's whole schedule (up to 64 passes),
  since every call counts its passes from 0 again.

3. Stages
=========

Built with ``make THREADS=12`` at commit 0e1e20e; WNS and TNS in ps at SS,
functional mode, on placement parasitics up to the tree and global-route
parasitics after.

.. table:: Stage figures, this build against runs/slice_closure.rst

   ==========================  ==================  ==================  ==========  =========
   Stage                       This build          Last build          Time        Peak
   ==========================  ==================  ==================  ==========  =========
   Floorplan                                                           0.4 min     1.2 GB
   Placement, repaired         -43.3 / -43.3       -13.7 / -15.3       12.4 min    2.1 GB
   Tree, before repair         -72.0 / -28,296     -80.6 / -8,694
   Tree, repaired              -81.4 / -10,489     -67.0 / -7,143      14.8 min    3.3 GB
   Global route                -315.8 / -32,686    -110.6 / -15,270
   Global route, repaired      -49.8 / -16,116     -43.4 / -1,867      46.0 min    4.8 GB
   Hold buffers (tree, route)  5,726 + 1,032       5,444 + 408
   ==========================  ==================  ==================  ==========  =========

Placement repair took 80 s against 454 s. The global route left no
overflow. The route stage's repair ran 41 minutes: the setup repair took
out 442 buffers on the ``in_data`` inputs (-310.3 to -49.8 ps), and the
hold repair then found 958 endpoints and inserted 1,032 buffers
(RSZ-0064: not all within the margin).

The ``in_data`` inputs and the port registers' clock
----------------------------------------------------

The worst paths are still the ``in_data`` inputs, and the balancing made
them worse. At global route ``in_data[108]`` ran through two hold buffers,
its input buffer and a third hold buffer, spread 15 to 20 um along the
port strip under channel buffer A, and its register's clock came from a
leaf that the balancing had delayed by one BUFx4f (26 ps). The budget
arithmetic of the port gives the reason. With the registers' mean at about
400 ps at SS and 230 ps at FF, the 5% derates on the launch (reference) and
capture clocks take about 40 ps of the window at SS and 23 ps at FF, since
the reference pin and the port register share no clock path for
reconvergence credit. An input path then has about 131 ps at SS after 28 ps
of uncertainty and 36 ps of setup, and needs about 41 ps at FF for hold
with the 8 ps margin. The hold delay costs about 3.4 ps at SS for every ps
that it adds at FF, while a register clocked earlier by x ps at FF loses
only about 1.7 x ps of setup at SS and saves x ps of hold delay. The input
registers are therefore best clocked early, by about 25 ps at FF, and not
at the mean: the last build's tree had them from 42 ps early to on time at
SS, and failed on the late ones. The next build takes the input registers'
leaves one tree level up, so that they sit early and together, and leaves
the output registers at the mean.

4. Detailed route
=================

One call of the router ran its whole schedule at twelve threads on the
15-core machine, alone, with the 24 GB swap file in place
(``make THREADS=12 route-slice``). It ended after 64 passes with two
violations, in 56 minutes, against 42,807 after the last build's first
pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31272.     pass 0, 14.4 min, peak 45.6 GB
   [INFO DRT-0199]   Number of violations = 3495.      pass 1, 17.9 min, peak 47.7 GB
   [INFO DRT-0199]   Number of violations = 2176.      pass 2,  9.7 min
   [INFO DRT-0199]   Number of violations = 26.        pass 3,  3.5 min
   [INFO DRT-0199]   Number of violations = 5.         passes 4 and 5
   [INFO DRT-0199]   Number of violations = 2.         passes 6 to 63
   [INFO FLW-0087] call 1 of 1, 64 passes: 2 violations
   [INFO ANT-0002] Found 0 net violations.

The first pass against the last build's:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   eolKeepOut           0   4926      0   1091      0   1104      0     42      0      0   (14,532 on M2 before)
   EOL                  0    750      0    301      0    243      0      7      0      0   (2,034 on M2 before)
   Short                0   2268     55    245     25    922     24    133      4     46
   Metal Spacing      906    666      0   2701      0    657      0     20      0     11
   Recheck             14   7066      0   4423      0   1677      0    320      0     27
   CutSpcTbl            0      0      0      0    410      0    155      0     32      0

The M2 end-of-line keep-outs fell by two thirds with the and-or cells
gone. The router's memory stayed at 41 to 47 GB from the middle of the
first pass on (0.9 GB of swap used at most, ``free`` every 30 s): it does
not grow pass by pass.

The two violations left are M4 spacing between the lowest data pin of the
upper SRAM of each stacked pair and the lower SRAM's obstruction:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_buffer_a.u_ram net:u_buffer_b.read_data\[0\]
        bbox = (34.2940, 54.8160) - (34.3300, 54.8640) on Layer M4
   violation type: Metal Spacing
        srcs: inst:u_factor_bank.u_ram net:bank_read_data\[0\]
        bbox = (239.1860, 92.0160) - (239.2100, 92.0640) on Layer M4

The stacked SRAMs abut, so the upper one's bottom pin lies within the M4
spacing of the lower one's obstruction. The floorplan of the next build
leaves a gap of a few M4 tracks between them.

5. Sign-off
===========

``signoff run signoff/irc_slice.toml -j 8 --record`` (signoff 1.6d) on
this build, 47 minutes: **SIGNOFF OPEN, 25 checks pass; open: routing,
slack, electrical** (21 passed and seven open before). A partial run
(``--only timing,routing,rtl,antenna``) first showed that ``rtl`` and
``clocks`` now pass, and their pending rows were removed; ``drc`` and
``lvs`` then passed in the full run.

.. table:: Sign-off figures (signoff 1.6d)

   ===============================  ==========================  ==========================
   Figure                           runs/slice_closure.rst      This build
   ===============================  ==========================  ==========================
   Verdict                          OPEN, 21 checks pass        OPEN, 25 checks pass
   Cells at synthesis               155,243                     170,109
   Setup SS / TT / FF (ps)          -77.8 / +20.1 / +73.0       -48.7 / +23.2 / +45.2
   Setup endpoints, TNS (SS)        300, -5.18 ns               358, -3.13 ns
   Output setup SS                  -0.4 ps                     -18.0 ps at scan_out[1]
   Hold SS / TT / FF (ps)           -32.7 / -32.0 / -35.1       -48.9 / -40.8 / -37.0
   Hold endpoints SS / TT / FF      14 / 14 / 23                34 / 47 / 83
   Equivalence with the RTL         134 registers differ        pass
   Clock slew at TT (at most 60)    87.6 ps                     42.2 ps, pass
   Port-register skew SS/TT/FF      36.6 ps at SS               43.8 / 36.5 / 31.2 ps,
   (at most 47.2)                                               pass
   Port registers' mean SS/TT/FF                                367.8 / 274.2 / 222.5 ps
   Slew over 150 ps SS / TT / FF    25 / 18 / 17 pins           45 / 24 / 45 pins, worst
                                                                221.1 ps at SS
   Router violations                42,807 (first pass)         2 (64 passes)
   Routing check                    32 of 36 items fail         1 of 6 fails (2 M4
                                                                spacings)
   DRC                              12 rules, 876 markers       0 on 94 of 468 windows
   LVS                              1,797 shorts                pass, 0 shorts, 0 opens
   Static IR drop VDD / VSS         0.43%                       0.405% / 0.402%, pass
   Power (TT, workload)             95.56 mW                    98.55 mW
   Cell area (final)                21,307 um2                  22,952 um2
   Wire length                      1.066e6 um                  1.117e6 um
   ===============================  ==========================  ==========================

The final database holds 165,640 standard cells (taps, decaps and fillers
aside), 6,434 hold buffers with 480.6 um2 (2.09% of the standard-cell
area) and 11,512 SLVT cells (6.95%). ``scripts/clock_report.tcl`` reads
246.7 to 452.9 ps at the flops (mean 396.1 ps, spread 165.2 ps) at SS on
the extracted database, against 288.2 to 422.4 ps before.
``scripts/scan_shift.sh irc_slice build/irc_slice/6_final.v`` passes on
the final netlist: two chains of 9,624 flops from ``scan_in`` to
``scan_out``, 9,625 bits compared on each, no error (185 s).

The timing misses are the one class read above: the ``in_data`` inputs,
whose registers now sit at the mean and need more hold delay at FF than
the setup window at SS leaves room for, and the chain end ``scan_out[1]``.
The slew misses are at the inputs of the sequencer's gated-clock leaf
buffers (their driving net was not read); the scan enable's tree is gone
from the list.

6. The top on the new views
===========================

The top was rebuilt to global route on this slice's views (``make
THREADS=4 build/irc_top/5_global_route.odb``, the top's synthesis now
keeping every flip-flop as the slice's does), beside the slice's sign-off
run. A scratch build of the same top flow on the views of
runs/slice_closure.rst ran while this slice was placed. Neither was routed in
detail.

.. table:: Top stage figures (SS, func)

   ==========================  ====================  ====================
   Stage                       Old slice views       This slice's views
   ==========================  ====================  ====================
   Tree, repaired              -310.6 / -2,621       -354.4 / -36,760
   Route stage repair          -234.8 / -2,150       -253.7 / -31,876
   Global route                -206.6 / -6,718       -199.3 / -16,569
   Overflow                    328                   57
   Hold buffers                8,483 (tree)          10,823 at the route
                                                     stage, stopped by the
                                                     buffer cap (RSZ-0060)
   Stage times (4 threads)     place 6.4, tree 2.3,  place 10.2, tree 6.4,
                               route 8.1 min         route 19.3 min
   ==========================  ====================  ====================

The worst paths on the old views were the chain end from ``u_slice0`` to
the top's ``scan_out[0]`` (-206.6 ps, 333 ps of slew on a 111 ps wire
through the hub), the distributor's drop flags and the ``in_data`` inputs
of carrier 0's FIFO; the overflow lay in the hub between x 200 and 260 um,
y 0 to 80 um. On this slice's views the hold misses outgrew the repair's buffer cap.
The hold paths of that build were not read: a likely cause is that the
slice's port registers now sit at the registers' mean latency (about 410
ps at SS) rather than up to 42 ps before it, against hub registers that
the top's tree clocks at 464 to 796 ps, but this was not checked on the
paths. The top's clock structure (runs/top_channel_hold.rst) stays the open cause;
the top was not routed, extracted or signed off with these views.

7. Rev B repair on this rev A
=============================

The rev B stage's repair session (``make THREADS=2
build/irc_slice_revb/7_revb_repair.odb``, flow/irc_slice/revb.tcl of
commit 0e1e20e) ran on this build's final database and SPEF:

.. code-block:: text

   [INFO FLW-0080] eco_start  func_SS   setup    -49.6 ps  hold    -54.8 ps  slew misses   2005  worst slew slack   -121.1 ps
   [INFO FLW-0080] eco_start  func_FF   setup     52.1 ps  hold    -42.7 ps  slew misses     89  worst slew slack   -110.8 ps
   [INFO FLW-0080] eco_repair func_SS   setup    -17.8 ps  hold      3.9 ps  slew misses    387  worst slew slack   -121.1 ps
   [INFO FLW-0080] eco_repair func_FF   setup     52.1 ps  hold     -8.8 ps  slew misses     29  worst slew slack   -110.8 ps
   [WARNING FLW-0085] 8 resized cells found no site within reach and keep their rev A master
   [INFO FLW-0081] 2708 instances new, resized or moved

2,708 changed instances are 1.6% of rev A's 165,640 standard cells, against
5.76% in the trial on the previous rev A (runs/revb_trial.rst): the route
stage's 35% slew margin left fewer data nets for rev B's 100 ps limit. Of the
387 slew misses left at SS the worst (221 ps against 100) is at the
sequencer's gated-clock leaf inputs, which the frozen tree keeps; the rest
were not read.

The route session then ran beside this build's sign-off run and the top's
global route. The kernel ended it 10 minutes into its first pass for
memory (it had the highest OOM score of the running sessions, 500, so that
the sign-off run would survive): the router took 40 GB, as on rev A, and
swap reached 18 GB.

Run again after the sign-off at twelve threads, beside CI only
(``make THREADS=12 build/irc_slice_revb/6_final.odb``), the ECO's router
call reworked the whole block: 12,779 violations after its first pass and
901 after its second, at up to 46.8 GB. In its third pass the router
reported a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.vreg\[0\]\[66\]_reg/SE does not have access point
   [WARNING FLW-0083] detailed route stopped on a pin without access; routing again around the new cells

The stage then took the wires off the changed cells' neighbours and
started a second call, whose count starts again at pass 0. That call was
stopped at once, 46 minutes after the route began, for lack of time;
no rev B database was written, and the ECO check has not run on a routed
rev B. The rev B stage's router calls need the same change as rev A's:
one call with the whole schedule, and a retry for DRT-1231 that does not
start the schedule over.

8. Next build
=============

- Clock the input registers early rather than at the mean: by the
  arithmetic of section 3, about 25 ps at FF, for example by taking their
  leaves one tree level up, and keep the output registers at the mean.
- Leave a gap of a few M4 tracks between the stacked SRAMs of each column
  for the two spacings that the router left.
- Read the driving net of the sequencer's gated-clock leaf buffers and
  repair its slew.
- The top: a designed clock structure (runs/top_channel_hold.rst) before
  its next route; its hold repair on these views ran into the buffer cap.
