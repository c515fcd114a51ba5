.. ---------------------------------------------------------------------------
.. top_signoff.rst : first full sign-off run of irc_top, and flat timing
.. ---------------------------------------------------------------------------

=====================================
irc_top: first full sign-off run
=====================================

The block
=========

The top of ``runs/top_route.rst``: global route in five rounds (294,604 of
overflow), one detailed-route pass (940,554 router violations), fill,
extraction and a GDS with the routed slice merged. Its floorplan, placement
and tree were made against the slice views of the slice's post-tree
database; the views it is judged with here (``build/irc_slice/irc_slice.lef``
and the three Liberty files) come from the routed slice.

Command: ``signoff run signoff/irc_top.toml -j 8 --record`` (signoff 1.6d).

The run did not end. After 33 minutes it had given the verdicts below; the
DRC deck then ran in its windows (all of them finished, each with
``DECK FINISHED``), and while its results were being gathered the kernel's
out-of-memory killer ended the command's own process at 46 GB of resident
memory (47 GB of memory and 16 GB of swap on this machine). drc, lvs,
routing, goals and record have no verdict from this run, and no row was
written to runs/signoff.csv.

A second, partial run for the two layout checks without a verdict
(``--only routing,lvs -j 6 --out build/signoff/irc_top_layout``) was
stopped by hand after 40 minutes, with the routing check's tiles still
running and its process at 12 GB and growing, to give the memory to the
flat timing runs below. It gave no verdict.

Results
=======

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, equiv, crossings,
         coverage, grid, power, parasitics, corners, exceptions,
         constrained, sdc, mutants, rtl
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  macros       lef/irc_slice: 12 differences from the LEF that the
                      layout was made with (obstructions on the Vt layers
                      and others): the top was placed against the views
                      of the slice's post-tree database
   FAIL  gatesim      0 of 20: the slice RTL's assertions in irc_ldl
                      (lines 297 and 462) fire at time 0 in the seeded
                      two-state runs, before any reset (see below)
   FAIL  electrical   slew over 150 ps at 3,607 pins at SS (2,211 TT,
                      1,931 FF), worst wire37535/A 1.019 ns, both modes
   OPEN  slack        setup func SS -386.4 ps (core_rst_reg to the gate
                      enable of a distributor FIFO entry; 1,342 of 20,263
                      endpoints, -83.97 ns), TT -188.6 ps (50 endpoints),
                      FF -104.2 ps (14); hold SS -599.8 ps (4,570
                      endpoints), TT -469.1 ps (5,064), FF -410.1 ps
                      (5,549), worst a distributor FIFO entry into another
                      carrier's FIFO scan input; output hold -46.3 ps at
                      scan_out[7] (2 endpoints); the same in shift mode
   OPEN  clocks       port skew 91.8 ps at SS (at most 47.2), 93 of 576
                      port registers; clock slew 244.8 ps at TT (at most
                      60) at 90 of 8,985 pins, both modes
   FAIL  ir           static drop VDD 4.38% (30.7 mV), VSS 4.27% (29.9 mV)
                      at most 2%, worst at u_slice3 (397.4, 158.3)
   none  drc, lvs, routing, goals, record: the run was killed first

Gate-level simulation
=====================

The top's gate-level runs simulate the top's netlist with the slice's RTL
in each partition. Verilator's seeded runs start every variable at a
random value; on the slices' gated clocks that gives a rising edge at time
0, before any reset, and irc_ldl's assertions (advance with its operands
ready; a captured result with its lane result valid) fired on the random
state. The unseeded runs (``ones``) and one of three seeds passed. The top
bench now switches the design's assertions off at time 0 and on again
once the first reset has been released (``power_on`` in
``tb/irc_top_tb.sv``); the RTL is unchanged. The RTL-side fix (the
assertions waiting for a sampled reset, in a block that synthesis does not
read) was tried and left out: it changed the slice's synthesized netlist
(523 more wires in the scratch synthesis, a different mapping), which
would have meant a new layout of the slice.

``signoff run signoff/irc_top.toml --only gatesim -j 4 --out
build/signoff/irc_top_gatesim`` with the new bench: gatesim 20 of 20 items
passed (393 s). This is a partial run, not a sign-off.

Reading of the failures
=======================

- macros: the top must be floorplanned again against the routed slice's
  views; that also rebuilds its placement, tree and route.
- slack, clocks, electrical: the tree's spread (527 to 1,285 ps at the
  top's flops, ``runs/top_clock.rst``) gives the hold misses across the
  distributor FIFOs' scan chain and the port skew; the slew misses are on
  long top-level wires (``wire*`` buffers) that the route, with its
  overflow, drew long, and no repair ran after global routing.
- ir: not yet analysed; the top's bumps and straps over slice 3 are the
  first place to look.
- drc, lvs, routing: with 940,554 router violations these cannot pass; the
  command's memory ran out on the DRC results of this layout.

Flat timing
===========

``scripts/flat_timing.tcl`` (OpenSTA, one session a mode and corner, both
final netlists, the top's SPEF and the slice's SPEF on each of the four
copies, the level's SDC of that mode). Each run took 9 to 12 minutes and
6 to 9 GB.

.. code-block:: text

   mode   corner  setup (ps)  TNS (ps)   hold (ps)  untimed clock pins
   func   SS      -386.4      -93,072.4  -599.8     0
   func   TT      -188.6       -3,183.7  -469.1     0
   func   FF      -104.2         -738.6  -410.1     0
   shift  SS      +216.3            0.0  -285.1     74,503
   shift  TT      +453.9            0.0  -255.1     74,503
   shift  FF      +572.1            0.0  -237.0     74,503

Every run fails. In every run 2,102 drivers have no parasitics, and none
of them has a load: clock-tree dummy loads, the unread upper half of
``reg_wdata`` and unused SRAM output bits. In shift mode 74,503 register
clock pins have no finite arrival: OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1, so the registers behind the
gates are untimed there, and the script counts that as a failure. Clock
arrival at SS in func mode: the top's flops 527.2 to 1,284.6 ps, the
slices' flops 630.6 to 942.6 ps.

The failure case (``tests/cases/flat_missing_slice_spef.tcl``: no SPEF on
``u_slice3``) fails as it must: 148,425 drivers with loads and no
parasitics, 567 with partial parasitics. It also shows a weakness of the
script: ``-report_unannotated`` lists the partially annotated drivers
after the unannotated ones, so the script's count of names (150,789) does
not match the unannotated count (149,650) whenever partial drivers exist;
that mismatch fails the run, so it errs on the side of failing.
