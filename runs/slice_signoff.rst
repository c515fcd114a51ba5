.. ---------------------------------------------------------------------------
.. slice_signoff.rst : first full sign-off run of irc_slice
.. ---------------------------------------------------------------------------

=====================================
irc_slice: first full sign-off run
=====================================

The block
=========

``make gds-slice`` from the detailed route of ``runs/slice_route.rst``
(first pass of the router only, 41,218 router violations left, 46 minutes
at twelve threads): fill of the L, R and SL filler and decap cells (179,756
instances), ``6_final.odb``, DEF, netlist, extraction with the kit's rules
(``6_final.spef``), and KLayout stream-out. The flow's own timing on the
extracted block read WNS -7.7 ps at SS (``final.tcl``, one corner). The
views for the top (``make abstract-slice``) were written from the same
database, one corner a session.

Command: ``signoff run signoff/irc_slice.toml -j 8`` (signoff 1.6d), about
an hour. Verdict: SIGNOFF FAIL. Each failing check is a row in
signoff/pending.

Results
=======

.. code-block:: text

   PASS  lock, design, bench, coverage, placement, structure, grid, equiv,
         macros, mutants, crossings, parasitics, corners, power, gatesim,
         ir, exceptions, constrained, sdc
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   OPEN  size         127,540 cells against 84,000 (already pending)
   FAIL  lvs          1,739 shorts, VDD to VSS among them
   FAIL  electrical   slew over 150 ps at 295 pins at SS (worst
                      clkbuf_leaf_16_u_seq.seq_clk/A, 260 ps), 140 at TT
                      and 141 at FF, in both modes
   FAIL  slack        setup func SS -41.6 ps (solve_op_col[0] to lane 3's
                      multiplier stage, 229 endpoints, -2.28 ns in all),
                      output setup -5.2 ps (out_data[113]); hold TT
                      -24.3 ps (580 endpoints), FF -40.7 ps (1,433
                      endpoints, -17.93 ns in all), worst
                      u_fifo.storage[4][33] to u_buffer_b.u_ram/wd_in[33],
                      the same in shift mode
   FAIL  rtl          134 of 19,242 registers' next states differ from
                      the RTL
   FAIL  drc          12 rules, 829 markers: M4.S.1 307, M4.AUX.3 298,
                      M4.S.2 148, V4.S.1-2-3 38, V5.S.1-2-3 9, M5.S.2 8,
                      M3.S.6 7, M2.S.6 6, V3.S.2 4, M6.S.1 2, V3.S.1 1,
                      V3.S.3 1
   FAIL  clocks       clock slew 145.4 ps at TT (at most 60) at one pin,
                      g_lane[0].u_lane.rst_reg/CLK, both modes

Reading of the failures
=======================

- lvs and drc follow from the router's first pass: its 41,218 violations
  include 3,718 shorts and many spacing markers (``runs/slice_route.rst``).
  A second pass took them to 6,043 in an earlier run. The route needs its
  later passes, or an ECO route of the marked regions, before these two
  checks can pass.
- Hold at TT and FF: the flow repairs hold at SS only (one corner in
  ``clock.tcl`` and ``route.tcl``), so the fast corners' misses were never
  repaired. The worst are FIFO-to-SRAM write data paths. This is the
  second stepping's hold ECO.
- Slew: clock leaf buffers of the sequencer's gated clock
  (``u_seq.seq_clk``) are driven over long wires; the transition ECO.
- Setup at SS: -41.6 ps after extraction against -10.9 ps at global
  route; the worst path is the lane operand path named in the
  specification's timing notes.
- rtl: the check's list of points (build/signoff/irc_slice/rtl/points.txt)
  names registers that have no counterpart in the netlist or only one in
  it, such as lanes 1 to 3's ``op_b_val`` (equal in all lanes and merged
  by synthesis), the top bits ``gain[*][35]`` and ``gain_term_s7[32:34]``,
  and unnamed registers only in the final netlist; gatesim and equiv pass.
  Whether any differing register is a real difference has not been
  worked out; it stays a failure until it is.

Recorded run on a rebuilt slice
===============================

The slice was rebuilt from a clean build folder with ``make gds-slice
abstract-slice THREADS=12`` (synthesis to views in 49 minutes; the detailed
route's first pass took 14 minutes and peaked at 42.9 GB). Every stage
figure came out as before: placement WNS -0.2 ps, tree -21.4 ps / -33.1 ps,
global route after repair -10.9 ps / -43.7 ps, 41,218 router violations,
final WNS -7.7 ps at SS.

Command: ``signoff run signoff/irc_slice.toml -j 6 --record`` (signoff
1.6d, 2,068 s to its last check). Verdict: SIGNOFF FAIL, 20 checks passed;
open under their pending rows: size, rtl, routing, drc, lvs, slack, clocks,
electrical; failed: record, only because its pending row was still listed
(the run wrote the slice's 13 figures to ``runs/signoff.csv``; the row is
removed). Excerpt:

.. code-block:: text

   figures: bench_subband_cycles=11226 synth_cells=1.5524e+05
   die_area_um2=45517 core_area_um2=44584 cell_area_um2=20893
   wire_length_um=1.0532e+06 power_mw=95.367 period_ns=0.943
   setup_slack_ns=-0.041558 hold_slack_ns=-0.040749 timed_endpoints=78686
   exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL irc_slice (not signed off): 20 passed; failed: record;
   open: size, rtl, routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
