# Timis-IRC

Timis-IRC is the LMMSE-IRC weight engine of an 8-antenna NR handset modem. For
up to four component carriers of up to 273 RBs it forms the interference
covariance of every 12-RB subband from the DMRS residuals, factors it as
L D L^H, solves every tone's four layer columns against it and delivers
unbiased per-layer combining weights with their SINR. The top level `irc_top`
holds four copies of the hardened partition `irc_slice`, one per carrier, with
the input distributor, output queues, round-robin arbiter, SINR and output
scaler and the register port. The target is ASAP7 at 1.06 GHz (943 ps) at SS
(0.63 V, 100 C), with 20 SRAMs.

![Routed irc_top](doc/images/irc_top_route.png)

The routed top of runs/top_trunk.rst with its wiring, drawn by
`ROUTING=1 scripts/layout_picture.py`: four slices under the M7 to M9 power
straps, the hub along the south edge with the four queue SRAMs, and the
notch on the east. The top was built on the slice of runs/slice_trim.rst.
The slice's final database on the fixed RTL (runs/slice_fixed.rst, section
10) is drawn with its wiring in doc/images/irc_slice_route.png by the same
script (`ROUTING=1 scripts/layout_picture.py build/irc_slice/6_final.def
doc/images/irc_slice_route.png 1400 965`).

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the notes
for chip integration are in [doc/integration.rst](doc/integration.rst), and
the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/), with one table of them in
[runs/table.rst](runs/table.rst).

The project's sign-off is the installed command `signoff`; only its SIGNOFF
PASS signs a level off (see Tools).

## Status

No level is signed off on the current RTL. Two faults of the frozen RTL
were fixed after both levels had been laid out: a covariance chunk whose
sweep started 1 to 7 cycles late read its partial sums in the cycle in
which the factor bank's single port wrote a result, and at power-up the
register port could perform an access that nobody requested (design review
C4 and C5, runs/rtl_fixes.rst). Each has a top bench run that failed before
the fix and passes after it. The RTL was frozen at commit cdbedc0
(specification section 12); the top's arbiter, scaler and distributor have
also changed since, each for a timing report (design review C1 to C3).

The slice is laid out again on the fixed RTL by `make final-slice` from an
empty folder (runs/slice_fixed.rst; on the machine of section 7 every stage
repeated its figures). Its final database (trim, finish and swap at commit
7cafa41) has a full sign-off run that is SIGNOFF OPEN with 26 checks
passing (runs/slice_fixed.rst, section 10): setup +2.6 ps and hold +3.5 ps
at every corner in both modes, and LVS, DRC, IR, routing, equivalence,
gate-level simulation, clocks and the rest pass. Only `electrical` is
open: 26 pins at SS and TT and 30 at FF are over the 150 ps slew limit
(24 loads of one 69-pin data net up to 177.5 ps at FF, the inputs of two
split clock drivers at the far end of the tree's root net, and at FF four
leaf-buffer inputs of the covariance unit's gated clock). Each needs a
driver split with new wires, which the flow does not make yet. An earlier
final database of the same route had 222 nets without wires, since the
global router's end of an incremental route took the wires of every net
whose cells the trim had swapped; sign-off's LVS found them open. The
trim now swaps with no incremental route open, and the finish and swap
phases stop on a net without wires (runs/slice_fixed.rst, section 9).
The slice's views and GDS are written from the final database.

The top was laid out on these views through its detailed route (0
violations after 12 passes) and the repair of its timing ECO (setup at SS
-76.5 ps and hold -98.0 ps on the extracted route before it, -7.7 and
+6.0 ps on estimates after it); the ECO's incremental global route of the
4,936 rewired nets did not end in two hours and was stopped, so the top
has no final database, GDS or sign-off run on the fixed RTL
(runs/top_fixed.rst, section 3). Rev B's trim of the slice ran on its
placement estimates (783 cells, hold -3.6 / -4.8 ps at SS / FF and 212
pins over 100 ps at SS, runs/slice_fixed.rst, section 11); no rev B database of either level
is routed on the fixed RTL. The top's
stamps now name the slice's timing views at every timed stage, since a
change of the views alone had left the floorplan's database unchanged and
the top went on from a placement timed on the earlier views. The SIGNOFF
PASS of the slice in runs/slice_eco_trim.rst was of the RTL before the
covariance fix, on a database that was lost with its machine. The figures
of the top below, unless a row says otherwise, are of the layout built on
the RTL before both fixes.

The rev B flow of both levels now adds, resizes and moves cells only, with
a guard that stops a phase on any missing rev A cell, and the top's rev B
legalization keeps every move within 5 um straight-line (`make
check-revb-guards`, in CI). `make signoff` times both revisions flat and
runs the floorplan, scan, clock, load and pin-order checks on rev B too.

Closed, on the RTL and layouts that each item names:

- Function: both benches pass on the current RTL, with coverage and mutant
  checks in CI (the gate-level runs passed on the netlists before the
  fixes and have not run on the fixed RTL). The top bench's beat monitor
  follows the interface's reset timing (section 6.1). Of the ten surviving
  mutants two fail the unit benches and four are proved to reach no
  output, the solver's and the factor unit's chain index among them
  (runs/mutants.rst).
- The slot-level, four-state reset and scan shift checks pass. The slice's
  size passes against the corrected limit of 312,000 cells.
- The slice's detailed route converges: one call of the router with its
  whole schedule takes the first pass's 31,571 violations to 0 after its
  fifth pass in 60 minutes, with the stacked SRAMs six M4 tracks apart,
  and the slice's routing, DRC, LVS and IR checks pass on that layout
  (runs/slice_trim.rst). The cause of most M2 markers was pin access
  inside seven and-or cell families, which synthesis no longer maps
  (runs/slice_rebuild.rst).
- Rev A of the slice on the RTL before the covariance fix: SIGNOFF PASS
  after its timing ECO and the trim on its extracted route
  (runs/slice_eco_trim.rst): setup +2.5 ps at SS,
  hold +4.6 / +4.0 / +0.4 ps at SS / TT / FF in both modes, no pin over
  its slew limit (worst 136.1 ps), router at 0 violations, and the DRC,
  LVS, IR, equivalence (`rtl`) and clock checks pass with it. Its hold at
  FF has 0.4 ps to spare, less than the 4 to 6 ps by which flat timing can
  read a block's hold worse.
- Both levels reach GDS and a full sign-off run, every miss with its
  pending row. Hand-off views of rev A are built by `make handoff`
  (runs/handoff.rst), and the slice's pin order is a generated, checked
  file.
- The top's IR load equals the sum of the levels' power (`make check-load`,
  design review S3).
- The top, rebuilt on a designed clock trunk (runs/top_trunk.rst): its
  detailed route converges to 0 violations after nine passes (overflow 1
  at global route), and its routing, DRC, LVS and IR checks pass on that
  layout (IR drop 1.19% VDD, 1.16% VSS against 2%), as does its
  port-register skew; 25 of its checks pass once the four stale pending
  rows are gone. The paths between the slices' ports and the hub's bus registers
  no longer fail setup.

Open, with their rows in [signoff/pending](signoff/pending):

- Both levels and both revisions on the fixed RTL: the slice's final
  database misses the slew limit at 26 pins at SS and 30 at FF (its
  other checks pass, runs/slice_fixed.rst, section 10); the top, built on
  its views through detailed route and the ECO's repair, has no final
  database or sign-off run on the fixed RTL (runs/top_fixed.rst, section
  3); no rev B is routed. Rev B has never been timed flat.
- The top's timing at its last sign-off run (runs/top_trunk.rst): setup
  SS -247.5 ps (800 endpoints), held by the arbiter's select into the
  scaler, the slices' chain ports in functional mode and the input word
  into the distributor; hold -79.8 ps at SS and -67.9 ps at FF, at scan
  hops between branches of a tree that the route moved by up to 90 ps
  from the estimates it was balanced on; clock slew 147.8 ps at TT at 89
  pins of a wide gated branch; 1,032 pins over 150 ps on bus nets that the
  router took round a south slice. Flat timing fails with it. That
  database was built on the slice of runs/slice_trim.rst and was lost with
  its machine.
- Since then the arbiter's grant, the scaler's divisor triple and the
  dropped-word counters' enable are registered (design review C1 to C3),
  the global router counts M7 over the slices as the grid leaves it
  (runs/top_m7_capacity.rst), each slice's chain ports stand on the die
  edge nearest its scan pins, and wide tree nets are split in rounds.
  Trials to global route on stand-in slice views (runs/top_hub.rst, not
  routed in detail, estimates): the last read setup -71.7 ps at global
  route (TNS -5,039 ps, no overflow), with the scaler's multipliers and
  the queue words into the scaler left, 169 pins over 150 ps and hold
  -20.3 ps after the route stage's repair; clock pins at TT 94.1 ps at
  worst on a trial tree, six queue SRAM pins over 60 ps. The trials move by
  50 to 100 ps with small changes, since nothing holds the hub's datapath
  in place.
- Weaknesses found and not yet fixed: the scaler's unit bench shows no
  quotient for a gain of 1 to 2047 (its cases with such gains have g = 0,
  which zeroes the output), and the scaler's first-step change (design
  review C2) was compared cycle by cycle with the scaler before it, over
  every 12-bit divisor, only by a comparison bench that is not in the
  repository; the top bench's register-port check
  skips the power-on reset, while the interface promises `reg_ack` low from
  the third `reg_clk` edge; the top's DRC runs on the 687 of 3,432 windows
  that the sign-off command samples, and no check over every window has
  run; the kit's RVT SS and FF libraries disagree on the timing groups of
  XOR2, XNOR2 and HAxp5 (28 STA-1111 warnings in the two-corner sessions);
  the slice's netlist without the and-or families starts at 58.0% in the
  outline that 54% of the netlist at RTL freeze fixed (specification 9.1).
- Rev B of the slice is now the trim of the signed-off rev A's route with
  rev B's constraints (10 ps hold uncertainty, 100 ps on data nets),
  keeping rev A's wires (flow/irc_slice/revb.tcl). Its trim session
  changed 1,081 cells (0.66%: 339 slew buffers, 51 hold buffers, 22
  resized cells, flavour swaps) and read after legalization setup SS
  +3.0 ps, hold FF -15.8 ps and 81 pins over 100 ps at SS, on placement
  estimates for the new nets; the route of its 351 new and rewired nets
  had not ended when this was written, so this rev B has no extracted
  figure and no sign-off run (runs/slice_eco_trim.rst, section 7). The
  last rev B with a sign-off run stood on the rev A before the ECO
  (runs/slice_trim.rst): setup -85.7 ps at SS on `in_data` inputs whose
  port nets its full route lengthened, hold -25.4 ps at FF and 317 pins
  over 100 ps, with 26 checks passing. The top's rev B repair session on
  the rebuilt top stopped at its hold-buffer cap after 3,163 slew buffers
  (5.6% of the cells, against the ECO's 4%), so no rev B of the top is
  routed (runs/top_trunk.rst).

Release 1.0 has not been made: it waits for a `make signoff` of both
revisions from a clean checkout.

The slice was rebuilt from the floorplan at commit 7aa82f1
(runs/slice_trim.rst): the stacked SRAMs six M4 tracks apart, wide
gated-clock nets split into driver copies and the scan chains ending next
to their `scan_out` pins. Its final stage now runs a timing ECO on the
extracted route in place of the input-path trim (runs/slice_eco.rst, at
commit 78af466): the ungated tree's latency chain is swapped to a buffer
that scales from FF to SS as the gated branches do, the repair runs with
every corner loaded, and every signal net is routed again. A trim on
that extracted route follows (runs/slice_eco_trim.rst, phases at commits
3b531ab and fea1c4a): threshold-flavour swaps that keep every wire, three
leaf buffers of the input registers one flavour slower, eight hold buffers
taken off input chains, three added, and a driver copy for an SRAM's
clock buffer, whose 12 nets were routed on the kept wires. The top was then rebuilt from the floorplan at commit 71c4eff on
this slice's views, with a designed clock trunk, and its sign-off run was
made at commit 3c3933d (runs/top_trunk.rst).

## Targets and results

The table gives each target against the measured result of both
revisions, with the run record and commit that gave it. The cycle figures
are of the current RTL; every layout figure is of a layout built on the
RTL before the covariance and register-port fixes; the slice's final
database on the fixed RTL has its own sign-off run (runs/slice_fixed.rst,
section 10, figures in Status) and is not in the table. Rev A of the slice
is this build after its timing ECO and trim (runs/slice_eco_trim.rst;
built at commit 7aa82f1 up to the route, the ECO at 78af466, the trim at
3b531ab and fea1c4a, SIGNOFF PASS with signoff 1.6d at the commit that
records it); rev A of the top is its rebuild on this slice's
views (runs/top_trunk.rst, built at commit 71c4eff, sign-off run at
3c3933d). Rev B of the slice is routed on the rev A before the ECO (runs/slice_trim.rst,
commit 32f6c0a); its figures below are from its full sign-off run at commit
e979c34 and the ECO check. Rev B of the top
has no database: its repair session on the rebuilt top stopped at its
buffer cap (runs/top_trunk.rst), and the figures in its column are that
session's start on rev A's SPEF. Figures before routing rest on placement or
global-route parasitics and are estimates, as are all that rest on the
fakerams' typical-only views.

| Target | Required | irc_slice rev A | irc_top rev A | Rev B (slice / top) | Run, commit |
|---|---|---|---|---|---|
| Cycles a full subband (`bench_subband_cycles`) | at most 14,500 | 11,226 | 11,717 with the registered grant (`tb/run_bench.sh top`) | same RTL, not run | `signoff run --only bench` in CI |
| Last weight of a slot | within 530,000 cycles | | 263,403 (worst scenario, current RTL) | | runs/slot_level.rst |
| Cells in the final netlist, buffers and ties aside | 1.5 x the limit (468,000 / 54,000) | 137,960 (pass) | 24,135 own logic at synthesis | | sign-off `size` |
| Setup WNS at SS, sign-off | 0 | +2.5 ps (pass); TT +54.7, FF +79.1 ps | -247.5 ps, 800 endpoints, TNS -45.4 ns; output setup -108.5 ps at scan_out[1]; TT -65.3 ps, FF met | -85.7 ps, 68 endpoints (in_data inputs), output setup -2.0 ps / -277.7 ps at the repair's start | sign-off `slack`; runs/revb_trial.rst |
| Hold WNS, sign-off | 0 (rev B with 10 ps uncertainty) | SS +4.6, TT +4.0, FF +0.4 ps, both modes (pass) | SS -79.8 (289 endpoints), TT -69.1 (309), FF -67.9 ps (822) | SS met, TT -13.9, FF -25.4 ps (151 endpoints, in_data) / SS -84.8, FF -70.1 ps at the repair's start | sign-off `slack`; runs/revb_trial.rst |
| Clock slew at TT at register pins | at most 60 ps | 40.7 ps (pass) | 147.8 ps at 89 of 9,032 pins | | sign-off `clocks` |
| Port-register skew | at most 47.2 ps | 29.4 ps, worst corner (pass) | 38.1 ps at SS, 34.8 TT, 36.0 FF (pass) | | sign-off `clocks` |
| Clock insertion / spread at the flops, SS | | 302.3 to 434.8 ps, mean 394.1 ps, early to late; SRAMs 324.8 to 479.7 ps | 667.7 to 946.9 ps, mean 811.6 ps, early to late; slices' pins 354 to 394 ps | | `scripts/clock_report.tcl` |
| Slew | 150 ps (rev B: 100 ps on data nets) | none over; worst 136.1 ps at SS (pass) | 1,032 pins over at SS, worst 1.135 ns; 898 at TT, 884 at FF | 317 pins over 100 ps at SS, worst 152.2 ps; 31 at TT, 28 at FF / 3,708 at the repair's start | sign-off `electrical`; runs/revb_trial.rst |
| Global-route overflow / router violations | 0 / 0 | 0 / 0 after 5 passes; the ECO's route of every signal net 0 after 32 passes; the trim's route of its new nets 0 after 5 passes (pass) | 1 / 0 after 9 passes (pass) | 0 / 0 after 7 passes / not routed | runs/slice_trim.rst, runs/top_trunk.rst |
| DRC (kit deck) / LVS | clean | 0 markers on 94 of 468 windows (pass) / pass | 0 markers on 687 of 3,432 windows (pass) / pass | not routed | sign-off `drc`, `lvs` |
| Static IR drop per rail | 1% slice, 2% top | 0.471%, worst rail (pass) | 1.19% VDD, 1.16% VSS (pass) | not run | sign-off `ir` |
| SLVT share | at most 35% | 6.93% before the ECO, not measured after it | 10.3% | 7.21% / not measured | `scripts/check_floorplan.tcl`; runs/revb_trial.rst |
| Cells changed by the ECO / largest move | at most 4% / 5 um | | | 2,488 cells, 1.51%, largest move 2.852 um (routed, pass) / over 5.6% (3,163 slew buffers before the repair stopped) | `scripts/eco_check.py` (runs/slice_trim.rst, runs/revb_trial.rst) |
| Hold-buffer area | at most 10% of the standard-cell area | 1.93% before the ECO (440.7 of 22,859.1 um2, `scripts/eco_check.py`), not measured after | 7.16% (621.0 of 8,670.3 um2) | 2.35% / not measured | runs/revb_trial.rst |
| Coverage, lines / branches | 90% | 99.9% / 99.7% | pass | same RTL | `signoff run --only coverage` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 28 of 30 / 17 of 20 | same RTL | `signoff run --only mutants`; survivors in runs/mutants.rst |
| Scan chains | every flop on a chain | 2 chains of 9,624 flops, scan shift pass on the final netlist (runs/slice_eco_trim.rst) | 10 chains, scan shift pass on the final netlist (runs/top_trunk.rst) | | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | | pass | | `scripts/reset_x.sh` |
| Die area | at most 45,520 / 339,060 um2 | 45,517 um2 (256.986 x 177.120 um) | 339,054 um2 bounding box | same outline | sign-off goals |
| Flat timing (both final netlists with SPEFs) | 0 | | func setup SS -213.5 ps (TNS -45.9 ns), TT -64.5, FF +6.7 ps; hold SS -79.8, TT -69.1, FF -67.9 ps; shift setup met, hold SS -44.9, TT -27.5, FF -38.0 ps (runs/top_trunk.rst) | no figure, since no rev B database exists | `scripts/flat_timing.tcl`, both revisions in `make signoff` |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/models/ | Simulation models of the two SRAM macros |
| model/ | Bit-exact Python reference model and the vector generators |
| tb/ | Top and slice testbenches |
| tests/ | Unit benches (tests/unit), mutant proofs (tests/proofs), and generated vectors and check inputs (tests/cases) |
| constraints/ | SDC by level, mode (func, shift) and revision (rev B: `*.revb.*.sdc`) |
| flow/ | Yosys and OpenROAD Tcl flow: library, and setup, floorplan, place, clock, route, final and rev B files per level |
| scripts/ | Project checks: floorplan and scan targets, scan shift, flat timing, slot-level and four-state runs, ECO, load and pin-order checks, mutant proofs, CI and sign-off sets |
| designs/, signoff/ | Sign-off configuration per level and revision; the `*.limits.toml` files are the specification's limits |
| doc/, runs/ | Specification, interface, integration notes, review record, run records |

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), Yosys with read_slang,
OpenROAD, KLayout (stream-out), Verilator, Icarus Verilog, SymbiYosys (the
mutant proofs), Python 3 and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. No file of the kit is copied into the
repository.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,
the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, the unit benches, the top bench's reset selftest, the
rev B flow's guards on their failure cases (`make check-revb-guards`), the
covariance unit's, the solver's and the factor unit's chain-index mutant proofs and the proofs' failure case, the flow of `irc_slice` through global
placement with its entry checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan
check with its failure cases, and `signoff run --early` on both levels.

| Command | Does |
|---|---|
| `make ci` | The CI set above, about 17 minutes (runs/ci_time.rst) |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of a level; every stage from placement on runs at its own pinned thread count (`T_*` in the Makefile), at which it repeats exactly |
| `make cts-slice`, `make route-slice`, `make final-slice`, `make gds-slice` | Clock tree, global and detailed route, fill and extraction (for the slice, then its timing ECO: repair on the extracted route, legalization, route of every signal net again, extraction; then the trim: flavour and leaf swaps, the few buffers that need wires, their nets routed on the kept wires, extraction, a last swap pass; runs/slice_eco_trim.rst; each of these phases leaves a marker in `build/irc_slice/phases`, so a failed phase runs again from its own start), GDS of the slice; `-top` targets alike. The slice's detailed route runs the router's whole schedule (up to 64 passes) in one call, writes a checkpoint after it and resumes from it in a later session (`DRT_FIRST`, `DRT_PASSES`, `DRT_CALLS`; `DRT_CALLS=0` takes the checkpoint as it stands); it needs about 48 GB at twelve threads (runs/slice_rebuild.rst) |
| `make abstract-slice` | LEF abstract and Liberty of the routed slice, one corner a session (three sessions side by side), timed on its SPEF |
| `make revb-slice`, `make revb-top` | Rev B: the hold and transition ECO on rev A's final database of each level, and the slice's rev B views (runs/revb_trial.rst); the slice's is the trim of rev A's route with rev B's constraints (phases trim, route, finish, swap of flow/irc_slice/revb.tcl) |
| `make check-eco`, `make check-eco-fails` | Rev B against rev A: changed-cell share, largest move, macros, supply grid, hold-buffer area and SLVT share; the failure cases in tests/cases must fail |
| `make handoff`, `make handoff REV=B` | Hand-off views of both levels into build/handoff/LEVEL (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), from finished layouts (runs/handoff.rst) |
| `make pin-order`, `make check-pin-order` | The slice's pin order from its abstract into flow/irc_slice/pin_order.txt; the check compares it and must fail on tests/cases/pin_order_stale.txt |
| `make check-load` | The top's power and IR load against the sum of the levels' power (design review S3), with its failure case |
| `make signoff` | Both revisions of every level to GDS, `signoff run` on the four configurations, and the project's checks (`scripts/signoff.sh`); takes hours |
| `scripts/drc_by_cell.py DEF ROUTE_DRC_RPT [LAYER] [TYPE]` | The router's markers by the standard cell they lie on, and how many lie between pins of one cell |
| `scripts/scan_shift.sh LEVEL NETLIST...` | Scan shift through every chain of a netlist; `tests/scan/run_scan.sh` adds its failure cases |
| `scripts/slot_run.sh`, `scripts/reset_x.sh` | Whole slots against the 530,000-cycle bound; four-state reset run |
| `LEVEL=irc_slice openroad -exit scripts/clock_report.tcl` | Insertion delay and spread of each clock at its flops, SRAMs and blocks on a level's final database; `tests/cases/clock_report_no_tree.sh` is its failure case |
| `REV=A CORNER=SS MODE=func sta -exit scripts/flat_timing.tcl` | Top and slices timed as one netlist with their SPEFs, with clock insertion per level; `REV=B` times rev B's netlists with rev B's constraints, and `make signoff` times both revisions in both modes at every corner |
| `tb/run_bench.sh` | Both benches outside the sign-off command; `tb/run_bench.sh selftest` runs the top bench's reset check on a bad reset block |
| `python3 scripts/mutant_proof.py tests/proofs/*.txt` | Proofs that a surviving mutant's register reaches no output (all of them in `make signoff`, the covariance unit's, the solver's and the factor unit's chain-index proof in CI); `--selftest tests/cases/proof_*.txt` must find the difference of its failure case |
| `tests/unit/run_unit.sh` and siblings | Unit benches |
