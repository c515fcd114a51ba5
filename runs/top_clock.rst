.. ---------------------------------------------------------------------------
.. top_clock.rst : top-level clock tree and global route trials
.. ---------------------------------------------------------------------------

=====================================
Top clock tree and global route
=====================================

The top was placed and given its tree against slice views written from the
slice's post-tree database (``4_cts``, placement parasitics) while the slice
was still in routing. The routed slice's views replace them at sign-off.

Slices on the tree builder
==========================

Left to ``clock_tree_synthesis``, the slices' clock pins are macro sinks
with their insertion delay from the Liberty model, and the builder matches it
with chains of delay buffers on the top's register tree. With views of the
placed slice (ideal clocks inside, 8.3 ns of clock-tree path in the model)
it inserted over 2,400 BUFx24 delay buffers. With the post-tree views the
register tree spread from 578 to 1,065 ps (487 ps of skew). The slices'
clock pins are now taken off before the tree is built and fed from the root
buffer's output, each behind a BUFx12f beside its pin.

Spread of the register tree
===========================

Without the slices the tree still spread from 508 to 1,093 ps. A path to
the latest register (``u_dist.g_carrier[0].u_fifo.write_data[13]_reg``)
reads, in the tree builder's own trial session:

.. code-block:: text

     2   52.2  213.2   84.4 1027.4 ^ core_clk (in)
     1   10.5   27.4   55.7 1083.2 ^ delaybuf_75_core_clk/Y (BUFx24_ASAP7_75t_L)
     ... four more delay buffers, 165 ps
     9  102.6   76.5   52.1 1573.1 ^ clkbuf_4_11_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    11   10.5   52.5  445.7 2018.8 ^ clkbuf_leaf_96_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)

The 29 clock gates form a macro tree of their own, and the builder pads the
ungated registers' tree with five delay buffers to match it; one branch
drives 103 fF over a long wire, which costs 446 ps before the leaf. The
registers lie along the whole L outline, from the distributor's FIFOs at the
notch to the queues on the south edge, 350 um and more from ``core_clk`` on
the south edge.

.. table:: Trials of the tree builder's options (trial sessions, same placement)

   ================================================  ==================  ==========
   Options beside the buffer list                    Latency (ps)        Skew (ps)
   ================================================  ==================  ==========
   sink clustering (flow setting)                    508 to 1,093        585
   sink clustering, balance levels                   661 to 1,238        578
   balance levels, clusters of 30 within 100 um      575 to 1,320        745
   clusters within 80 um, buffers every 60 um        572 to 1,282        710
   no sink clustering                                728 to 1,417        689
   sink clustering, macro clusters of 4 in 60 um     647 to 1,240        593
   ================================================  ==================  ==========

None helped, so the flow setting stays. Hold repair after this tree found
4,205 endpoints, inserted 15,434 buffers without finishing (RSZ-0060) and
left a placement that ``detailed_placement`` could not legalize (DPL-0036).
The top's clock stage therefore repairs setup only, and its hold misses stay
open: after the tree the top reads WNS -107.9 ps, TNS -2,515 ps at SS.

Sinks of the tree, by the project's clock report
================================================

``scripts/clock_report.tcl`` on ``build/irc_top/4_cts.odb`` (func mode, SS,
placement parasitics) measured the rise arrivals at every sink:

.. code-block:: text

   clock     sinks    count early_min  late_max      mean    spread
   core_clk  flop      8920     508.2    1092.7     798.4     511.3
   core_clk  sram         4     712.9     858.7     831.2      44.7
   core_clk  block        4     316.2     471.4     392.8     113.9
   reg_clk   flop        65      70.7      84.2      83.5       1.6

A trace of three clock paths in a trial session (same database and
parasitics) gives the causes of the spread:

- The distributor's FIFO entries are gated, one clock gate an entry, and an
  entry's 256 flops are spread by placement over 180 um (carrier 3, entry 2:
  from y = 66 um to y = 249 um). The gate's own tree starts with its root
  buffer 183 um from the gate and runs back through four long-wire buffers:
  318 ps from the gate's input to the leaf buffer, 1,093 ps in all. Carrier
  0's first entry, placed together, reaches its flops at 711 ps.
- The builder balances the clock gates, which it treats as sinks with the
  latency of their own trees, against that late branch with chains of delay
  buffers: the output stage's gate (``u_scale.u_gate_output``) sits behind
  twelve ``BUFx24`` delay buffers, 330 ps, and its flops are clocked at
  866 ps.
- ``core_clk`` enters at x = 405 um on the south edge and reaches the root
  buffer at (265, 130) um through four wire buffers, 194 ps common to all.

The spread is therefore set by the placement of the gated FIFO entries and
by the balancing chains, not by the buffer list. The fix is in placement
and the tree together: each FIFO entry's flops kept near their gate (a
region or a cluster for each carrier's FIFO), then the gates' trees
balanced without the chains. Neither is done in this run.

Global route
============

``make route-top`` on this tree was stopped after 45 minutes in global
routing without a result (the stage allows no overflow). A trial with
``-allow_congestion -verbose`` showed the resources below and then kept
running extra rounds, turning off the non-default rule of clock nets to
relieve congestion, first on the gated entry clocks of the distributor's
FIFOs (``u_dist.g_carrier[3].u_fifo.g_entry[*].entry_clk``) and later on the
root net. It was stopped after 20 minutes to free memory for the slice's
detailed route, so no overflow figure or congestion map was read.

.. code-block:: text

   M2         Horizontal    2608227       1877144          28.03%
   M3         Vertical      3149388       2337589          25.78%
   M4         Horizontal    2433918       1807741          25.73%
   M5         Vertical      2419038       1784226          26.24%
   M6         Horizontal    1821996       1238356          32.03%
   M7         Vertical      1810716       1221897          32.52%

The congestion sits at the distributor beside the notch, where four
carriers' 256-bit FIFO entries and the buses to the slices meet, and on the
buses that reach the north slices' pins through the 10.8 um channel between
the slice rows. The top's routing stays open.

Next steps: a congestion map of the distributor; the north slices' buses
assigned to M7 over the south slices; a designed trunk from ``core_clk`` to the three register groups
(distributor, hub, register port) with the gated trees hung from its taps,
and registers of one group placed closer together.
