.. ---------------------------------------------------------------------------
.. slice_scan_enable.rst : placement stalled on the scan enable net
.. ---------------------------------------------------------------------------

======================================
Placement stalled on the scan enable
======================================

Run
===

``make place-slice THREADS=6`` on the first full slice netlist (155,768 cells,
``LANES`` = 4). The floorplan stage swapped 19,075 flip-flops to ``SDFH``
scan flops and tied every SE pin straight to the ``scan_en`` port.

Symptom
=======

Timing-driven global placement reached its first timing pass and never left
it. After 36 minutes the log still stood at the first row of the resizer's
table, and the run was stopped:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 262, overflow: 0.632, keep resizer changes at: 1, HPWL: 651496861
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |    129241

Diagnosis
=========

A stack taken with gdb showed ``repair_design`` inside
``EstimateParasitics::updateParasitics`` and ``stt::SteinerTreeBuilder`` in
``pdr::primDijkstra``, rebuilding the Steiner tree of one large net after each
repair. The largest nets of the floorplan were listed by fanout:

.. table:: Largest nets after the scan swap

   ===========================  =========
   Net                          Sinks
   ===========================  =========
   scan_en                      19,083
   u_ldl.ldl_clk                2,821
   g_lane[0..3] lane_clk        2,720
   core_clk                     1,912
   largest data net             1,187
   ===========================  =========

The clock nets are left to the tree builder, so the enable net was the
suspect. The same placement with the SE pins taken off ``scan_en`` ran
``repair_design`` in 65 s. Making ``scan_en`` dont_touch did not help, since
its parasitics are still estimated.

Fix
===

``swap_scan_flops`` (``flow/lib/flow.tcl``) now feeds the enable through one
``BUFx2`` for every 48 flops, grouped by register name so that a group tends
to sit together. For 19,139 flops ``scan_en`` then drives 399 buffers, and
``repair_design`` builds the tree above them after placement. The tree is
rebuilt by location when the chains are stitched.

.. table:: Placement stage before and after

   =================================  =================  ===============
   Figure                             SE on scan_en      Grouped enable
   =================================  =================  ===============
   repair_design in the first         not finished       within the
   timing pass of global placement    after 36 min       935 s stage
   repair_design after placement      not reached        57.8 s
   =================================  =================  ===============

Not checked
===========

The enable tree is not timed in shift mode at this stage, since the chains
are not stitched.
