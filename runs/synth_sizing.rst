.. ---------------------------------------------------------------------------
.. synth_sizing.rst : first synthesis and the lane count
.. ---------------------------------------------------------------------------

======================================
First synthesis and the lane count
======================================

Run
===

``make synth-slice`` (``flow/synth.tcl``, ASAP7 SS, LVT, RVT and SLVT,
``SYNTH_DELAY`` 700) at ``LANES`` = 4, the same with ``LANES=3`` on the make
command line, and ``make synth-top`` with the slice as a black box. The
figures are the flow's ``reports/synth_summary.txt``.

.. table:: Cells at first synthesis

   ===============================  =========  ========  =========  ========
   Netlist                          Cells      Flops     Buffers    SLVT
   ===============================  =========  ========  =========  ========
   irc_slice, LANES = 4             155,768    19,075    27,601     22.1%
   irc_slice, LANES = 3             129,839    16,296    23,652     23.0%
   irc_top, own logic               24,135     8,825     2,084      30.6%
   ===============================  =========  ========  =========  ========

One ``irc_lane`` synthesized alone gives 28,222 cells (3,530 um2, 2,720
flip-flops), and ``irc_ldl`` with ``irc_recip`` about 20,000.

Diagnosis
=========

Both lane counts are far from the planned 28,000 cells a slice. The plan's
estimate rested on about 4,700 cells a lane. In ASAP7 cells a 16 x 16 Booth
multiplier with its adder tree takes about 2,000 cells, a lane has six (four
for the complex product and two for the gain pair), and its 4 x 8 x 32 bits of
vector registers with their read multiplexers take most of the rest. No
function was removed or added to reach a size.

Three lanes come nearer the planned size, but the slice smoke bench measured
about 14,600 cycles for a full 144-tone subband at three lanes (12,960 for
factor and solve and 1,617 for the covariance), over the required 14,500. At
four lanes the same bench measured about 11,100 cycles, and the slice bench's
workload run gives 11,226.

Decision
========

``LANES`` = 4, the default of ``irc_slice``. The planned sizes in the
specification are corrected to the measured ones. The locked cell limit of
56,000 a slice (synthesized netlist up to 84,000) is missed by the slice and
stands as a pending item with its figure.

Not checked
===========

Cell counts after scan insertion, clock tree and timing repair are not part
of this run.
