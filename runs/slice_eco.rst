.. ---------------------------------------------------------------------------
.. slice_eco.rst : slice timing ECO on the extracted route
.. ---------------------------------------------------------------------------

==========================================================================
Slice timing ECO on the extracted route
==========================================================================

The slice of runs/slice_trim.rst was signed off OPEN on two rows: slack
(setup SS -34.0 ps on lane paths, output setup -17.3 ps, hold -49.2 /
-46.8 / -48.7 ps at SS / TT / FF on ``in_data`` inputs) and electrical (one
SRAM clock buffer's input at 152.8 ps). The input-path trim that closed
that build swapped buffer flavours only and could not add delay. This
record gives the cause of the input hold misses, and the ECO stage that
replaces the trim on the routed slice.

1. Why the input paths had no window
====================================

A probe session on the final database (SPEF, func mode, SS, TT and FF
scenes) read the input registers' paths. The worst, ``in_data[73]`` to
``in_data_q[73]_reg``, had -21.9 ps of hold at FF and +35.2 ps of setup at
SS, so that no buffer could fix one without breaking the other (a BUFx2 of
the R flavour costs about 1.9 ps at SS for each ps that it gives at FF).

The port budgets count from the registers' mean clock arrival, and the
SDC's reference pin, the register nearest that mean, is a gated lane
register (``g_lane[3].u_lane.shift_s2[2]_reg``, behind the lane's clock
gate and four BUFx8 levels). The input registers
hang on the ungated tree, behind the latency chain that the tree builder
puts ahead of the ungated root to balance it against the gated branches:
seven BUFx24 of the L flavour (``delaybuf_3`` to ``delaybuf_8`` and
``clkbuf_regs_0`` on ``core_clk``). The two paths scale differently from
FF to SS:

.. table:: Clock paths of the worst input path (nominal delays, ps)

   ===========================  ======  ======  =====
   Path                         SS      FF      Ratio
   ===========================  ======  ======  =====
   Reference, gated lane        374.9   207.7   1.80
   Input register, ungated      389.3   247.4   1.57
   Latency chain (7 x BUFx24)   191.5   112.9   1.70
   ===========================  ======  ======  =====

The input register stood 14.4 ps after the reference at SS and 39.7 ps
after it at FF. The 5% derates on both sides, with no common path below the
port, then asked for 72.5 ps of data delay at FF, where setup at SS left
room for 156.5 ps and the input path's own delay scales by about 2.4.

BUFx24 of the L flavour is 1.74 times slower at SS than at FF at the
chain's loads (the Liberty tables at 20 ps input slew and 3 fF), while
BUFx12f of the R flavour is 1.98 times slower at nearly the same delay at
SS (24.6 ps against 26.5 ps). A what-if session that swapped the seven
chain buffers to BUFx12f R, on the extracted parasitics, moved the worst
hold from -49.2 / -45.8 / -45.5 ps to -31.7 / -24.1 / -20.7 ps at SS / TT
/ FF, with setup SS at -34.0 ps as before. An earlier what-if that swapped
ten buffers to BUFx4f R, the chain and three latency buffers of other
branches, made setup SS -79.1 ps and was dropped.

2. The ECO stage
================

flow/irc_slice/eco.tcl runs after fill and extraction, in place of the
trim, in two sessions:

- **Repair.** The extracted route is read into SS, TT and FF scenes of
  both modes. The latency chain is found from the ungated root back to the
  clock port (single-load buffers) and swapped to BUFx12f R in place. The
  driver of each clock net with a slew miss takes the next faster flavour
  (``clkbuf_3_3_0_core_clk_regs``, BUFx24 L to SL). Then ``repair_design``,
  setup repair with 5 ps of margin, hold repair with 6 ps, and a second
  setup repair. Changed nets are estimated from placement, the others keep
  their extracted parasitics. New cells are legalized with every other
  cell locked, resized ones within 5 um, and the changed nets get new
  guides from the incremental global route.
- **Route.** Every signal wire is taken off and the slice is routed again
  on the kept guides in one call of the router's whole schedule, with the
  retry for a pin without an access point; the clock tree keeps its wires.
  The database is written after the call, and if violations are left the
  nets named in them lose their wires and the router runs again, at most
  twice. Fill, files, extraction and a report on the new SPEF follow.

Setup repair with buffer removal stopped twice on the routed database
(RSZ-0074 and GRT-0703 in its first iteration): taking a buffer out joins
two routed nets whose tree the resizer builds from the database's global
route. The repair keeps every buffer.

3. Repair
=========

The repair session (``ECO_PHASE=repair``, 4 threads, 10.5 min):

.. code-block:: text

   eco_start  func_SS   setup    -34.0 ps  hold    -60.6 ps
   eco_start  func_TT   setup     45.0 ps  hold    -53.1 ps
   eco_start  func_FF   setup     72.4 ps  hold    -49.8 ps
   eco_start  shift_FF  setup   9531.4 ps  hold     -3.7 ps
   [INFO FLW-0120] 7 latency chain buffers now BUFx12f_ASAP7_75t_R
   [INFO RSZ-0051] Resized 475 instances: 159 up, 0 up match, 0 down, 316 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco_legal  func_SS   setup      2.0 ps  hold      7.6 ps
   eco_legal  func_TT   setup     39.4 ps  hold      8.9 ps
   eco_legal  func_FF   setup     62.9 ps  hold      3.8 ps
   eco_legal  shift_FF  setup   9538.1 ps  hold      6.0 ps
   [INFO FLW-0081] 902 instances new, resized or moved

The start figures are those of the untrimmed final database (the trim had
taken hold at SS from -60.6 to -49.2 ps). The hold repair found 393
endpoints and needed 5 buffers: with the chain swapped, the setup repair's
threshold swaps and sizing left every input path inside its window. Seven
resized hold buffers found no site within 5 um and kept their rev A master.

4. Route
========

A first route phase kept rev A's wires and routed the 1,298 changed nets
(incremental). Its first call stopped on a scan enable pin without an
access point (DRT-1231, ``u_fifo.storage[0][3]_reg/SE``) in its third
pass; the retry cleared the pin's five nets, and the second call went
from 7,888 violations after its first pass to 1,472, 697, 654 and then
stood at 623 to the end of its schedule (shorts and spacing on M2 and M3,
399 of them in the port strip at x 40 to 60 um, y 0 to 20 um, under the
``in_data`` pins). The phase wrote nothing and took 98 minutes.

The route phase now routes every signal net again (12 threads, alone on
the machine, 87 minutes with extraction, 49.0 GB at peak):

.. code-block:: text

   [INFO FLW-0116] wires of 162233 signal nets taken off
   report   0: 33,848   3: 119   6: 31   9 to 25: 1 (one M3 spacing)
   report   1:  2,497   4:  62   7: 16   26: 0
   report   2:  1,079   5:  31   8: 16
   [INFO FLW-0087] 0 router violations

The last violation went in a stubborn-tiles pass, the router's 32nd. The
retry of section 2 did not run (it was added while this route ran, and
runs only when violations are left).

5. Extracted timing
===================

.. code-block:: text

   eco_final  func_SS   setup    -33.4 ps  hold    -14.4 ps  slew misses  1  worst slew slack  -8.8 ps
   eco_final  func_TT   setup     39.0 ps  hold     -6.8 ps  slew misses  1  worst slew slack  -2.3 ps
   eco_final  func_FF   setup     76.0 ps  hold     -2.5 ps  slew misses  0
   eco_final  shift_FF  setup   9546.0 ps  hold     -2.5 ps  slew misses  0

Hold at the inputs went from -49.2 / -46.8 / -48.7 ps (rev A of
runs/slice_trim.rst, sign-off) to -14.4 / -6.8 / -2.5 ps on the final
report, with one input (``in_data_q[145]_reg``) under -2 ps; the rest are
SRAM write data at FF down to -2.5 ps. The lane paths no longer fail
setup. The setup misses are now ``in_data`` inputs only (worst
``in_data_q[71]_reg`` at -33.4 ps, TNS -516.6 ps), as in the full route of
rev B (runs/slice_trim.rst, section 8), where the new route had lengthened
the port nets ahead of the hold buffers, and the INVx1 that the SDC puts at
each port is slow on a longer net. The port nets of this build were not
measured against those that the repair read. The SRAM clock buffer's
input (``clkbuf_macro_163402/A``) reads 158.8 ps against 152.8 ps, since
its slew is the wire's and the faster flavour of the net's driver did not
reach it.

``scripts/scan_shift.sh irc_slice build/irc_slice/6_final.v`` passes on
the final netlist (two chains, 110 s). ``scripts/clock_report.tcl`` on the
extracted database gives the flops from 302.5 to 435.0 ps at SS (mean
394.2, spread 79.1 ps, against 301.8 to 438.9 and 83.9 ps before the ECO)
and the SRAMs from 324.9 to 459.3 ps (324.1 to 481.1 ps before).

6. Sign-off
===========

``signoff run signoff/irc_slice.toml -j 8 --record`` (signoff 1.6d) on
this build, 47 minutes: **SIGNOFF OPEN, 26 checks pass; open: slack,
electrical.** Routing, DRC, LVS, IR, equivalence with the RTL (``rtl``),
gate-level simulation, clocks and goals pass.

.. table:: Sign-off figures, this build against runs/slice_trim.rst

   ==============================  ==========================  ==========================
   Figure                          This build                  Before the ECO
   ==============================  ==========================  ==========================
   Setup WNS func SS / TT / FF     -32.4 / +38.6 / +74.8 ps    -34.0 / +44.2 / +69.1 ps
   Setup endpoints missed, SS      50 (-0.47 ns), in_data      85 (-0.66 ns), lane paths
   Output setup SS                 met                         -17.3 ps at out_data[46]
   Hold WNS SS / TT / FF           -13.3 / -6.6 / -2.4 ps      -49.2 / -46.8 / -48.7 ps
   Hold endpoints missed, FF       4                           118
   Slew over 150 ps                1 pin (158.8 ps at SS)      1 pin (152.8 ps)
   Clock slew TT                   40.7 ps                     40.4 ps
   Port skew, worst                29.4 ps                     32.8 ps
   Router violations               0                           0
   DRC / LVS                       0 markers / pass            0 markers / pass
   IR drop, worst rail             0.471%                      0.471%
   Power at TT                     98.14 mW                    98.16 mW
   Cell area                       22,898.3 um2                22,859.1 um2
   ==============================  ==========================  ==========================

.. code-block:: text

   fail setup/func/SS: -0.032441 ns, in_data[71] to in_data_q[71]_reg/D; 50 of 39300 endpoints miss, by 0.4653 ns in all
   fail hold/func/SS: -0.013332 ns, in_data[145] to in_data_q[145]_reg/D; 1 of 39300 endpoints miss
   fail hold/func/FF: -0.002409 ns, in_data[113] to in_data_q[113]_reg/D; 4 of 39300 endpoints miss
   fail slew/func/SS: 1 pins over; worst clkbuf_macro_163402/A 0.1588 ns (at most 0.15)

7. What is left
===============

- The ``in_data`` setup class comes from the route of every signal net
  after the repair. A second repair round on this SPEF (input buffers'
  size and flavour against the new port nets) needs a route that keeps
  the other nets' wires; the incremental route of this record stalled in
  the port strip, so that route is not yet in hand.
- The SRAM clock buffer's input slew is set by its wire; it needs a copy of
  the net's driver beside it.
- Rev B of the slice stands on the rev A before this ECO and has to be
  built again (``make revb-slice``). The top was built and signed off on
  the views before this ECO and has not been timed on the new ones.
