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

The current RTL holds the covariance fix (commit f3d80ef) and the
register-port fix (commit b55cab2), with the top bench's late_chunk and
power_up runs (commit eb13a45) in CI. Of its four layouts, only the
slice's rev A exists; its sign-off run is given below.

| Level, revision | Layout of the current RTL | Last finished layout, with the commit it was built at |
|---|---|---|
| irc_slice rev A | final database, views and GDS, built at commit 9778f7e (runs/slice_fixed.rst section 14); sign-off run at commit c5550a2: SIGNOFF PASS (signoff 1.6d; setup +2.9 ps, hold +3.3 ps at worst over every corner and mode; no pin over the slew limit) | this one |
| irc_top rev A | none: its build on these slice views (commit cfa0a7e) was stopped in its ECO route phase: detailed route 0 violations, ECO repair written, no final database (runs/top_fixed.rst section 6) | RTL before both fixes: built at commit 71c4eff, signed off at 3c3933d (runs/top_trunk.rst) |
| irc_slice rev B | none | RTL before the covariance fix: routed at commit 32f6c0a (runs/slice_trim.rst) |
| irc_top rev B | none | none at any commit |

The slice's build at commit 9778f7e repeated every figure of the earlier
builds up to the ECO's route. Its trim now gives each data pin still over
the slew limit after the flavour swaps a buffer for part of its net
(two nets: the AND3x4 net and `in_data[33]`'s port net that the ECO's full
route had lengthened), so the final database has no pin over its limit at
any corner; setup +3.1 ps and hold +6.5 / +7.0 / +2.0 ps at SS / TT / FF
on the swap phase's own extraction.

The top's ECO repair, which now ends with a global route of the whole
top with the route stage's settings (flow/irc_top/eco.tcl), ran once on
these slice views (12.1 min): its legalized readings are setup -387.1 ps
and 1,695 slew misses at SS after that global route, whose total
overflow is 17,031 (runs/top_fixed.rst section 6); the cause is not yet
known. Rev B of either level, the rev B ECO check and flat timing of either
revision have not run on the current RTL. The figures of the top and of
rev B in the table below and in signoff/pending are of layouts built on
the RTL before the fixes.

The rev B flow of both levels adds, resizes and moves cells only, stops a
phase on any missing rev A cell, and keeps every move of the top's rev B
within 5 um straight-line (`make check-revb-guards`, in CI). `make
signoff` times both revisions flat.

Closed on the current RTL:

- Function: both benches pass with coverage and mutant checks in CI, the
  late_chunk and power_up runs among them; cycles per subband 11,226 (at
  most 14,500) and the last weight of a slot at 263,403 cycles (within
  530,000, runs/slot_level.rst). Of the ten surviving mutants two fail the
  unit benches and four are proved to reach no output (runs/mutants.rst).
- The slot-level, four-state reset and scan shift checks pass; the slice's
  size passes against the corrected limit of 312,000 cells.
- The slice rev A: its full sign-off run at commit c5550a2 on the final
  database of runs/slice_fixed.rst section 14 is SIGNOFF PASS (28 checks
  passed; frozen, antenna, rebuilt, levels, faults and record not
  applicable), with the figures in runs/signoff.csv.

Open, with their rows in [signoff/pending](signoff/pending):

- The top rev A, both rev B and flat timing on the current RTL: not laid
  out (above).
- Weaknesses found and not yet fixed: the scaler's unit bench shows no
  quotient for a gain of 1 to 2047 (its cases with such gains have g = 0,
  which zeroes the output), and the scaler's first-step change (design
  review C2) was compared cycle by cycle with the scaler before it only by
  a comparison bench that is not in the repository; the top bench's
  register-port check skips the power-on reset, while the interface
  promises `reg_ack` low from the third `reg_clk` edge; the top's DRC runs
  on the 687 of 3,432 windows that the sign-off command samples; the kit's
  RVT SS and FF libraries disagree on the timing groups of XOR2, XNOR2 and
  HAxp5 (28 STA-1111 warnings in the two-corner sessions); the slice's
  netlist starts at 58.0% in the outline that 54% of the netlist at RTL
  freeze fixed (specification 9.1).
- The ECO's full reroute of every signal net lengthens nets beyond the
  repair's placement estimates (runs/slice_fixed.rst sections 1 and 13);
  the repair sees new driver copies without wires, since estimating them
  stops the resizer (EST-0104) or crashes the session. On the slice the
  trim's slew buffers (section 14) mend the nets that this left over the
  limit, after the fact.

Release 1.0 has not been made: it waits for a `make signoff` of both
revisions from a clean checkout.

## Targets and results

The table gives each target against the measured result of both
revisions, with the run record and commit that gave it. The cycle figures
are of the current RTL; every layout figure is of a layout built on the
RTL before the covariance and register-port fixes; the slice's final
database on the fixed RTL has its own sign-off run (runs/slice_fixed.rst,
section 14, SIGNOFF PASS, figures in Status) and is not in the table. Rev A of the slice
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
