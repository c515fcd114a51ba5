.. ---------------------------------------------------------------------------
.. top_place.rst : first placement of the top with the L outline
.. ---------------------------------------------------------------------------

======================================
Top at placement
======================================

Run
===

``make place-top THREADS=8`` with the slice's views written from the placed
slice of ``slice_place.rst`` (``make abstract-slice``: LEF abstract with the
placed pin order, and Liberty at SS, TT and FF, each written in a session of
its own from the slice SDC without ``set_driving_cell``). The top's own logic
is 24,972 cells with 8,989 flip-flops at synthesis. Timing-driven global
placement took 464 s of the stage's 547 s on 8 threads.

Outline
=======

The slice came out at 257.0 x 177.1 um, three times the planned area, so the
top grew with it. The die is the bounding box, 779.0 x 435.2 um. The notch
starts at (547.5, 69.1) um and runs to the north-east corner (231.6 x 366.1
um, 25% of the box). The four slices stand in R0 with 10.8 um channels above
a 68 um hub that holds the four output queues.

The L is represented by three things inside the bounding box:

* a hard placement blockage over the notch,
* an obstruction on every routing layer (M1 to M9 and Pad) over the notch,
* rows cut back to the notch's west edge.

The input pins stand on the notch's west edge (``in_data``, M4) and south
edge (``in_valid``, ``in_ready``, ``in_carrier``, ``in_kind``, ``in_last``,
M5), on the design side of the edge and on the routing tracks.

.. table:: The tools on the L outline

   ==========================================  =====================================
   Tool                                        Result
   ==========================================  =====================================
   initialize_floorplan, cut rows, tapcell     rows end at the notch, taps on every row
   pdngen                                      0 of 199,738 supply shapes in the notch
   global and detailed placement               no cell in the notch, check_placement clean
   scripts/check_floorplan.tcl (irc_top)       passed: notch blocked on all 10 layers,
                                               pins on the south, west and notch edges,
                                               slice channels at most 12 um
   signoff --early on the placed top           placement 2 of 2 (taps of 36,615 cells)
   ==========================================  =====================================

Timing
======

.. code-block:: text

   [INFO RSZ-0094] Found 60 endpoints with setup violations.
       0* | ... |  -163.031 |   -73312.6 |    -2909.7 |     60 | slice_in_data\[949\]_reg/D
    final | ... |     7.453 |   -72760.0 |        0.0 |      0 | slice_in_data\[910\]_reg/D

.. table:: Top timing at placement, SS, func mode

   ====================================  ==============  =============
   Figure                                Before repair   After repair
   ====================================  ==============  =============
   WNS core_clk (ps)                     -163.0          +7.5
   TNS (ps)                              -2,910          0
   Worst reg_clk crossing slack (ps)                     +195.6
   Hold WNS, ideal clocks (ps)                           -4.0
   ====================================  ==============  =============

The worst paths run from the distributor's FIFO read pointers
(``u_dist.g_carrier[N].u_fifo.read_pointer``) to the slice input registers
(``slice_in_data``), and inside the scaler's multipliers
(``u_scale.product_high`` to the weight buffers, +11.9 ps).

Open items
==========

751 pins miss the 150 ps slew limit. Nearly all are the inputs of buffers
that ``repair_design`` put on nets to the north slices, which cross a south
slice where no buffer can stand (about 180 um). The placement estimate uses
the kit's average wire, so these slews (up to 730 ps) are pessimistic for
wires that will run on M7, and the four slices' ``scan_en`` pins, which are
constant in both modes, are among them. Layer assignment of these nets to M7
is not done yet.

The top's ``hub_data[255]`` registers have no timing arc from the slice,
whose ``out_data[255]`` is tied low in the RTL. The placement stage lets them
and the unstitched scan outputs pass by name (``flow/irc_top/setup.tcl``),
but sign-off's ``constrained`` check fails on them:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 95 s
           fail endpoints/func: 4 endpoints are unconstrained:
           g_queue[0].u_outq.hub_data[255]_reg/D, ...

The register stores a constant bit and should go from the RTL.

The starting utilization of the top's rows is 0.083, because the outline
follows the slices. Clock tree, hold repair and routing are not run.
