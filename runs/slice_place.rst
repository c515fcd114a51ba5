.. ---------------------------------------------------------------------------
.. slice_place.rst : slice timing and congestion at placement
.. ---------------------------------------------------------------------------

======================================
Slice at placement
======================================

Run
===

``make place-slice THREADS=8`` on the full slice (``LANES`` = 4, 155,243
cells and 19,139 flip-flops at synthesis), after the scan enable fix of
``slice_scan_enable.rst``. The floorplan sized the core to 254.8 x 175.0 um
for a starting utilization of 0.540 (20,495 um2 of cells with scan flops).
Timing is at SS with ideal clocks, scan flops and ICG clock gates in place,
28 ps of setup uncertainty and the 5% derates (10% on the fakerams).

.. table:: Stage run times, 8 threads

   ===================================  ==========
   Step                                 Time (s)
   ===================================  ==========
   synthesis                            about 210
   floorplan                            about 90
   load and entry checks                29
   timing-driven global placement       816
   repair_design, detailed placement    110
   repair_timing, detailed placement    80
   reports and database                 31
   ===================================  ==========

Results
=======

The resizer's own lines for the timing repair:

.. code-block:: text

   [INFO RSZ-0094] Found 1166 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 116 out of 1166 (10.00%) violating endpoints...
       0* | ... | -176.820 |    -2587.4 |   -69365.9 |   1166 | g_lane\[1\].u_lane.op_b_val\[3\]_reg/D
    final | ... |    0.328 |    -1414.5 |        0.0 |      0 | g_lane\[0\].u_lane.op_a_val\[9\]_reg/D

.. table:: Slice timing at placement, SS, func mode

   ====================================  ==============  =============
   Figure                                Before repair   After repair
   ====================================  ==============  =============
   WNS (ps)                              -176.8          +0.3
   TNS (ps)                              -69,366         0
   Violating endpoints                   1,166           0
   Hold WNS, ideal clocks (ps)           -4.4            -4.4
   Placed utilization of the rows        0.54            0.536
   SLVT share of the cells               22.9%           8.3%
   ====================================  ==============  =============

The SLVT share before repair is that of the synthesized netlist, which still
holds the 27,688 buffers that ABC inserted and the floorplan removes.

The hold misses are the input ports' first registers with a minimum input
delay of 0 against the 5 ps hold uncertainty. Hold is repaired after the
clock tree.

Worst paths
===========

Every path within 4 ps of the limit belongs to one of three kinds, and all
of them start or end in the lanes.

.. table:: Worst setup paths after repair

   ==========================================  ===========================================  ==========
   Start                                       End                                          Slack (ps)
   ==========================================  ===========================================  ==========
   ``u_ldl.k[0]_reg``                          ``g_lane[0].u_lane.op_a_val[9]_reg``         +0.3
   ``u_ldl.k[0]_reg``                          ``ldl_op_b_val[18]_reg``                     +0.5
   ``g_lane[2].u_lane.pair_gain_s6[4]_reg``    ``g_lane[2].u_lane.gain_term_s7[30]_reg``    +0.5
   ``bank_write_reg``                          ``g_lane[1].u_lane.mul_u_s1[3][14]_reg``     +0.7
   ``solve_op_col[0]_reg``                     ``g_lane[2].u_lane.mul_u_s1[3][8]_reg``      +1.6
   ``g_lane[0].u_lane.res_acc[7]_reg``         ``u_ldl.candidate[32]_reg``                  +2.1
   ``g_lane[3].u_lane.bypass_s3_reg``          ``g_lane[3].u_lane.last_sum[75]_reg``        +2.5
   ``g_lane[3].u_lane.shift_s4[0]_reg``        ``g_lane[3].u_lane.res16[31]_reg``           +3.7
   ==========================================  ===========================================  ==========

What limits timing in the RTL:

1. Operand issue. The slice chooses the operation of every lane from the
   factor unit, the solver and the covariance unit, broadcasts it to all four
   lanes, and each lane then selects its operands (vector register read or
   bus word) and forms the Booth digits before its first register
   (``op_a_val``, ``op_b_val``, ``mul_u_s1``, ``digits_s1``). The path from
   ``u_ldl.k`` adds an index, reads a register array through a mux tree of
   about 870 ps, and fans out to 27 loads across the lane array. A register
   on the operation fields at each lane's input would give the broadcast its
   own cycle.
2. Lane result return. ``res_acc`` of lane 0 feeds the factor unit's pivot
   candidate directly.
3. Lane arithmetic. The gain pair (``pair_gain_s6`` to ``gain_term_s7``),
   the 80-bit accumulate (``bypass_s3`` to ``last_sum``) and the rounding and
   saturation to 16 bits (``shift_s4`` to ``res16``) each fill a cycle.

With plain global placement and ``repair_design`` only, the first kind read
-1,462 ps: a 1,000-fanout select from ``solve_op_col`` ran through 20
buffers. The timing-driven placement is what brings it to the limit, so the
margin is thin, and clock skew after the tree will show on these paths.

Congestion
==========

A global route of the placed slice (M2 to M6, 30% adjustment) gave the
figures below.

.. table:: Global route of the placed slice

   ====================================  ==========
   Figure                                Value
   ====================================  ==========
   Total overflow                        0
   Usage M2 / M3 / M4                    52.8% / 46.4% / 37.9%
   Usage M5 / M6                         16.0% / 14.3%
   Wire length (um)                      1,231,781
   WNS with routed parasitics (ps)       -50.1
   TNS with routed parasitics (ps)       -14,013
   ====================================  ==========

The lower layers carry the load and M5 and M6 are mostly free, so routing
is not the limit. With global-route parasitics the slack falls by 50 ps,
which is the first sign of the operand issue paths' long wires.

Fixes from this run
===================

The scan enable groups were still unbuffered after the first full run (2.7
ns slew on 19,147 SE pins), because ``repair_design`` leaves nets that case
analysis holds constant. ``place.tcl`` now lifts the case analysis on
``scan_en`` while ``repair_design`` runs. Eight covariance bank data inputs
that the RTL ties low shared one tie cell across the die (351 ps slew), so
``hilomap`` now gives every constant pin its own tie cell. The figures above
are from the run with both fixes, which leaves 19 slew misses of at most
3.4 ps.

Not checked
===========

Clock tree, hold repair and detailed routing are not run yet. The
fakerams' timing is from typical views and is an estimate.
