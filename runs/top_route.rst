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
