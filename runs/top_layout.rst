.. ---------------------------------------------------------------------------
.. top_layout.rst : irc_top routed with M8 open to the global router
.. ---------------------------------------------------------------------------

===========================================================
irc_top: global and detailed route with M8 above the slices
===========================================================

The top's flow of ``runs/top_floorplan.rst`` (v4: bus registers under
their pins, queues beside their buses, soft blockages over the channels)
with the global router's layer range opened to M8 at zero capacity
(``route.tcl``), taken from a clean build folder to routing, GDS and the
full sign-off run. The slice under it was rebuilt in the same session
(``runs/slice_signoff.rst``, recorded run); its views are the routed
slice's, one corner a session.

All top stages at eight threads (``THREADS=8``) up to global route;
timing at SS in func mode from the flow's own reports (``report_stage``),
propagated clocks from the tree on.

Stages before routing
=====================

.. code-block:: text

   synthesis      25,004 cells, 8,985 flops, 29 clock gates, 8 SRAMs
   floorplan      779.0 x 435.2 um box, notch 25.0%, 8,981 scan flops
   placement      WNS -489.1 ps, TNS -7,091.8 ps (same as v4)
   clock tree     WNS -564.8 ps, TNS -262,831.4 ps (same as v4)

Global route
============

Three runs of the route stage were made on the tree's database; the first
two were stopped or failed, and the stage was rewritten after each.

Route stage runs (func, SS; overflow after the last round):

.. code-block:: text

   run                            rounds         overflow              WNS / TNS (ps)               ended
   1 repair on the route's        30 (38 min)    96 (M2 9, M4 48,      before repair -1,333.4 /     stopped after 18 min
     parasitics, incremental                     M6 39)                -509,738                     in repair_design
   2 repair on placement          10 (8 min)     118 (M2 10, M4 43,    before repair -619.0 /       repair_timing stopped
     parasitics, incremental                     M6 65)                -435,239                     on GRT-0703
   3 repair on placement          10 (9 min)     758 (M2 192,          after repair and route       written
     parasitics, then one route                  M4 229, M6 337)       -670.3 / -450,160            (5_global_route.odb)
     (the stage as committed)

In every run M3, M5 and M7 carry no overflow and M8 no demand; what is left
is horizontal, at most 3 tracks in any gcell. M7, at 4.9% in v4's first round, now
carries 11.5% of its capacity: the north slices' buses run straight over
the south slices. Against the v4 trial on the same floorplan with M7 as the
router's top layer (369,656 after one round, runs/top_floorplan.rst) the
overflow fell by a factor of about 500.

In the first run, repair_design on the route's parasitics printed no
progress row after 18 minutes. A stack sample of the process (gdb,
``thread apply 1 bt``) showed it inside the router's maze search
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``,
called from ``EstimateParasitics::ensureWireParasitic`` in
``RepairDesign::makeRepeater``): with the route's parasitics the resizer
routes the changed nets again after each repeater. In the second,
repair_design on placement parasitics took seconds (3,864 buffers on 1,439
nets, 666 cells resized), and repair_timing stopped at its first row with
``GRT-0703 No segment was found in the routing that connects to the pin
position``. The stage now repairs on placement parasitics before the
route (repair 450 s, WNS -326.2 ps, TNS -260,253 ps after it; 3,523 cells
that the repair had put over a slice moved off before legalization) and
routes once.

The route's parasitics read 344 ps worse than placement's. The worst
path, from ``u_slice1`` to ``u_scale.g_lane[1].x[3]_reg``, has three wires
of 104, 178 and 190 ps that carry only 18 to 19 fF each (slews of 312 to
570 ps), long runs whose resistance the placement estimate (the wire
model's layer) does not see; the other worst endpoints are the scaler's
``x`` registers and ``slot_floor``. Repair on the route's own parasitics,
which would see them, is the open step.

Detailed route
==============

``make route-top THREADS=14`` on that guide, seven passes (``drt_end_iter
6``), 40.5 minutes, peak 16.2 GB. Violations after each pass: 16,651;
3,313; 2,273; 122; 56; 30; 30 (the first layout's first pass: 940,554 in
90 minutes, runs/top_route.rst). Left after the last pass:

.. code-block:: text

   Viol/Layer          M3     M5     M6     M7
   Metal Spacing        1      1      0      0
   Short                0      0     26      1
   eolKeepOut           1      0      0      0

The M6 shorts sit in a cluster at the north edge of ``u_slice3`` (x 485 to
495 um, y 239 to 244 um, inside the slice's outline, which ends at y 246.2
um), where nets of ``g_queue[1].u_outq.slice_data`` (the output queue of
``u_slice1`` above it) cross the slice's M6 obstruction and the top's VDD and
VSS straps on their way north through the channel. They are left to an ECO
route of that region.

Fill, extraction and GDS
========================

``make gds-top THREADS=8``: fill, ``6_final.odb``, DEF, netlist, SPEF with
the kit's extraction rules, and the KLayout stream with the slice's GDS
merged. The flow's own timing on the extracted top (SS, func, one corner,
the slice's views for the slices) read WNS -56.8 ps, TNS -143.6 ps, against
-670.3 ps on the route's estimates: the global route's parasitics were far
too pessimistic for the long wires above.

.. figure:: ../doc/images/irc_top_route.png

   The routed top from ``build/irc_top/6_final.def`` with its wiring
   (``ROUTING=1 scripts/layout_picture.py``): the four slices' obstructions
   and straps, the north slices' buses on M7 over the south slices, the hub
   along the south edge with the output queues' SRAMs, and the notch.

Sign-off
========

Command: ``signoff run signoff/irc_top.toml -j 8 --record`` (signoff
1.6d) on that GDS, both modes at every corner. Verdict: SIGNOFF FAIL.

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, placement, crossings,
         coverage, grid, parasitics, corners, exceptions, constrained,
         power, sdc, rtl, mutants
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  macros, gatesim: nothing fails under their pending rows any more
         (the routed slice's views now match, and the gate simulations
         pass 20 of 20 in the full run); the rows are removed
   OPEN  electrical  slew over 150 ps at 2,854 pins at SS, 1,542 at TT,
                     1,293 at FF, worst wire41969/A 1.497 ns
   OPEN  slack       setup func SS -962.3 ps (2,256 of 20,263 endpoints,
                     -399 ns), TT -756.7 ps, FF -619.2 ps, worst
                     u_slice1/out_data[189] to
                     g_queue[1].u_outq.hub_data[189]_reg; output setup SS
                     -806.9 ps at scan_out[0]; hold SS -410.1 ps (2,249
                     endpoints), TT -368.8 ps, FF -345.6 ps, worst queue 1's
                     hub_data registers to its SRAM's wd_in, the same in
                     shift mode
   OPEN  clocks      port skew 172.3 ps at SS (at most 47.2) at 548 of 576
                     port registers; clock slew 169.4 ps at TT at 180 pins
   OPEN  ir          static drop VDD 4.38%, VSS 4.26% (at most 2%), worst
                     over u_slice3
   OPEN  routing     6 of 10 items fail: M6 shorts 39, M7 short 1, M3 and
                     M5 spacing 1 each, M3 end-of-line 1; 13 shorts
   OPEN  lvs         9 shorts, VDD to VSS to two queue data nets among them
   OPEN  drc         14 rules, 1,254 markers on the 687 of 3,432 windows
                     that the check ran (M4.AUX.3 514, M4.S.1 414, M4.S.2
                     222, V4.S.1-2-3 37, M6.S.1 16, M2.S.6 11, M3.S.6 9,
                     V5.S.1-2-3 9, M5.S.1 6, V3.S.2 5, V3.S.1 4, V3.W.1 3,
                     M6.AUX.3 2, V3.S.3 2), 4,349 s to its verdict
   FAIL  levels      the slice's own report says FAIL; a pending row is
                     added
   FAIL  goals, record  nothing fails under their pending rows (the
                     first layout's run was killed before they ran); the
                     rows are removed, and the run wrote the top's 14
                     figures to runs/signoff.csv

.. code-block:: text

   figures: bench_subband_cycles=11704 synth_cells=25004
   die_area_um2=3.3905e+05 core_area_um2=3.3644e+05 cell_area_um2=7506.3
   wire_length_um=1.4684e+06 power_mw=444.63 period_ns=0.943
   setup_slack_ns=-0.96233 hold_slack_ns=-0.41011 timed_endpoints=41218
   exceptions=14 excepted_endpoints=640 max_delays_ns=0.943
   SIGNOFF FAIL irc_top (not signed off): 18 passed; failed: gatesim,
   macros, levels, goals, record; open: routing, ir, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The run took about 74 minutes, most of it in the DRC deck's windows, and
this time gathered their results without running out of memory (readings
of the machine's memory taken every few minutes during the run showed at
most 25 GB in use). Many DRC markers (the M4 rules at x 150 to 159 um,
y 336 to 346 um) lie inside ``u_slice0``'s outline, where the slice's own
layout breaks the same rules (``runs/slice_signoff.rst``: M4.S.1 307,
M4.AUX.3 298, M4.S.2 148); how many of the top's markers are the slices'
own has not been counted.

Reading of the failures
=======================

- Setup: the worst path leaves ``u_slice1``'s ``out_data[189]`` pin and
  reaches queue 1's ``hub_data`` register through thirteen buffers that the
  repair put in on placement estimates; they and their wires take
  1.92 ns (the 70.8 fF wire after the first of them alone about 0.3 ns).
  The repair's estimate does not see the routed wires' length and
  resistance: the same netlist read -326.2 ps on placement parasitics,
  -670.3 ps on the global route's and -962.3 ps extracted. The flow's own
  report on the extracted top (``final.tcl``) read -56.8 ps, with another
  worst path (``u_scale.gain_high[15]_reg``). One difference was read:
  sign-off's extraction gives the cut layers a resistance (6.3 to 17.2 ohm
  a cut, its ``parasitics/SS.tcl``), while the kit's technology LEF, which
  the flow's extraction uses, gives its cuts none. Whether that explains
  the 905 ps has not been worked out. (Worked out since, in
  ``runs/top_closure.rst``: the stage's report ran without the extracted
  parasitics, since ``final.tcl`` did not read its SPEF back; the two SPEF
  files differ only in their date line.)
- Hold: not repaired at any stage of the top (``route.tcl``); the worst
  misses are the queues' SRAM write data, whose clock arrives late at the
  SRAM (clock report: SRAM pins 579.0 to 975.8 ps against 482.7 to 940.8 ps
  at the flops).
- Routing and LVS: the router's 27 shorts at the north edge of
  ``u_slice3`` are the LVS shorts; an ECO route of that region, with the
  nets' wires destroyed and the region's guides moved into the channel, is
  the next step.
- DRC: see above; the slice's markers come from its first-pass route.
- IR: as in the first layout, not yet analysed.

Project checks on the final netlists
====================================

.. code-block:: text

   scripts/check_floorplan.tcl  pass: placed utilization 0.131, notch
                                231.6 x 366.1 um, 8,981 scan flops, SLVT
                                6,225 of 42,966 cells (14.5%)
   scripts/scan_shift.sh        SCAN PASS, all ten chains
   scripts/clock_report.tcl     core_clk at the top's flops 482.7 to
                                940.8 ps, spread 393.6 ps; at the SRAMs 579.0
                                to 975.8 ps; at the slices' clock pins
                                246.2 to 375.9 ps; reg_clk 129.9 to 157.0 ps
   scripts/flat_timing.tcl      FLAT FAIL in every mode and corner:

   mode   corner  setup (ps)   TNS (ps)    hold (ps)
   func   SS      -1,133.7     -434,281.9  -410.1
   func   TT        -900.3      -82,425.0  -368.8
   func   FF        -749.0      -32,833.2  -345.6
   shift  SS        +154.4            0.0  -410.1
   shift  TT        +414.8            0.0  -368.8
   shift  FF        +562.3            0.0  -345.6

In shift mode OpenSTA leaves 74,503 register clock pins untimed behind the
clock gates that scan_en holds open, as in the first layout.

Status
======

- Reached: global route with 758 of overflow, detailed route with 30
  violations, GDS and the full sign-off run of the current floorplan.
- Open: setup and slew on the long top-level wires (repair on the route's
  parasitics), hold (not repaired), the shorts at ``u_slice3``'s north
  edge, port skew and clock slew, IR drop, and every row of
  signoff/pending.
