.. ---------------------------------------------------------------------------
.. top_route.rst : top-level global and detailed routing
.. ---------------------------------------------------------------------------

=====================================
irc_top: routing
=====================================

The top was routed on the tree of ``runs/top_clock.rst`` (placement and
tree against slice views from the slice's post-tree database). Figures are
from ``make route-top`` (``flow/irc_top/route.tcl`` and
``flow/irc_top/detail_route.tcl``), logs in ``build/irc_top/logs``.

Global route with 30 rounds
===========================

The first run of the stage gave the router 30 rounds of congestion repair,
kept the overflow that was left (``-allow_congestion``) and lowered the
layer adjustments of M4 to M7 (0.15 and 0.05) so that the buses to the north
slices could use M6 and M7. After 90 minutes it had run 24 rounds, each
slower than the last (2 minutes at first, 7 at the end), and was stopped.

A second run with five rounds went on, after them, taking the non-default
rule (double spacing) off a few clock nets at a time and running five more
rounds for each few; 17 nets had lost it after 25 minutes, and it was
stopped. The stage now takes the rule off all 83 nets of the tree that
carry one before routing.

Global route with five rounds
=============================

With the rules off, five rounds took 7.7 minutes and left this overflow
(router's summary):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1466980        410820           28.00%             6 /  1 / 71699
   M3             2150483        534648           24.86%             1 /  5 / 159277
   M4             2016223        431745           21.41%             7 /  1 / 13161
   M5             2000861        256541           12.82%             1 /  4 / 43260
   M6             1602775        352719           22.01%             4 /  1 / 5249
   M7             1594102         65016            4.08%             0 /  3 / 1958
   Total         10831424       2051489           18.94%            19 / 15 / 294604

Timing on the route's parasitics read WNS -314.7 ps, TNS -29,516 ps (SS,
func). The congestion report (``build/irc_top/reports/congestion.rpt``),
binned by a short script over the floorplan's regions, puts the overflow
here:

.. code-block:: text

   region                          overflow   entries   of them at capacity 0
   over the slices                   24,166    18,178        18,035
   the hub, south of the slices       1,541       685            31
   channel between slice rows         1,278       801            14
   channel between slice columns        609       336             0

So the overflow is almost all in gcells over the slices, where the slices
block M1 to M6 and the top routes on M7 only, which runs north to south:
there, any east-west step has no track at all. M7 itself carries 4% of its
tracks. The likely cause, from the report and the floorplan (not traced net
by net): the nets that cross the slices are those of the hub's logic that
placement put away from the x range of the pins that they reach (the slices'
pins all lie on their south edges, ``in_data`` at x = 39 to 64 um and
``out_data`` at x = 184 to 208 um of each slice); the router's short
L-shaped paths take them sideways over a slice, and five rounds do not move
them into the hub or the channels.

Repair on the route's parasitics (``repair_design``) had not finished its
first round after 25 minutes on this guide, and those parasitics do not
stand for the wires that detailed routing will draw, so the stage writes
the guide without repair.

The fix lies in placement, not in more rounds: the registers that drive or
take each slice's buses placed in the hub under that slice's pins (a region
for each slice's bus registers), so that each bus runs straight north on
M7, and the gcells over the slices given no east-west demand. This is not
done in this run.

Detailed route
==============

On this guide the first pass of the detailed router (``make route-top``,
``drt_end_iter 0``) ran at three threads first: after 25 minutes it had not
reached a tenth of the die, and it was restarted at ten threads. That run
reported 178,116 violations at 30% (25 minutes), 556,291 at 60% (55
minutes) and 625,845 at 80% (63 minutes), and ended after 90 minutes with
940,554, shorts and spacing on every layer up to M7 (router's summary):

.. code-block:: text

   Viol/Layer        M2     M3     M4     M5     M6     M7   (cuts aside)
   Short          15188  44752  65862  61413 120723  33327
   eolKeepOut      5599   9410  47335  48760  89732  98229
   Metal Spacing    947   3364   1455   7721   9406  23495
   CutSpcTbl on V3 to V6: 36,173, 36,694, 37,731, 51,607

The database is ``5_route.odb``; fill, extraction and GDS follow in
``make gds-top``. The routing is not usable as it stands: it needs the
placement fix above and a global route without overflow first.

Fill, extraction and GDS
========================

``make gds-top`` on that database: fill, ``6_final.odb``, DEF, netlist and
SPEF; the flow's own report on the extracted top (SS, func, one corner,
slice views written from the routed slice) read WNS -29.3 ps, TNS -51.8 ps,
with the route's shorts and opens in the extracted nets, so the figure is
not a timing result. KLayout merged the slice's GDS into
``6_final.gds``. ``scripts/clock_report.tcl`` on the final top (SPEF) gave:

.. code-block:: text

   clock     sinks    count early_min  late_max      mean    spread
   core_clk  flop      8920     527.2    1284.6     901.2     681.5
   core_clk  sram         4     830.1     997.8     971.0      58.3
   core_clk  block        4     358.1     506.6     438.4     100.9
   reg_clk   flop        65      74.3      88.7      87.5       2.2

``scripts/scan_shift.sh`` passes on the final top and slice netlists (10
chains). ``scripts/flat_timing.tcl`` at SS in func mode (both final
netlists, the top's SPEF and the slice's SPEF on each copy) read setup
-386.4 ps, TNS -93,072 ps and hold -599.8 ps, with the slices' flops
clocked at 630.6 to 942.6 ps and the top's at 527.2 to 1,284.6 ps. Its
count of unannotated drivers was not read (the regular expression did not
match OpenSTA's report), which the script counts as a failure; the
annotation is therefore not shown. Flat timing at TT and FF and in shift
mode was not run to the end in this session, and the full sign-off run of
the top was not started.
