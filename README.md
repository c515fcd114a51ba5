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

![Placed irc_slice](doc/images/irc_slice_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/).

## Status

The design is not signed off. The RTL is frozen at commit cdbedc0
(specification section 12). Both benches pass, with coverage and mutant
checks in CI, and the slot-level, four-state reset and scan shift checks
pass on the RTL and the placed netlists. Both levels have clock trees.
The slice is in detailed routing after a first attempt ran out of memory.
The top's tree spreads over 585 ps with its hold misses open, and its global
route did not converge (runs/top_clock.rst). GDS, the full sign-off runs,
flat timing and the second-stepping ECO are still open.

The table gives each target against the measured result and the run that
gave it. Figures before routing rest on placement or global-route
parasitics and on typical-only SRAM views, so they are estimates.

| Target | Required | irc_slice | irc_top | Run |
|---|---|---|---|---|
| Cycles a full subband (`bench_subband_cycles`) | at most 14,500 | 11,226 | 11,704 | `signoff run --only bench`, workload runs |
| Last weight of a slot | within 530,000 cycles | | 260,377 (worst scenario) | `scripts/slot_run.sh` (runs/slot_level.rst) |
| Cells at synthesis (planned size) | 28,000 / 18,000 | 155,768 (pending: over the limit) | 24,135 own logic | runs/synth_sizing.rst |
| Cells in the post-tree netlist, buffers and ties aside | at most 84,000 (1.5 x limit) | 127,540 (pending) | | `signoff --only size` on `4_cts` |
| `LANES` | 3 or 4 | 4 | | runs/synth_sizing.rst |
| Starting utilization of the slice | 54% | 54% | | `make floorplan-slice` |
| Placed setup WNS / TNS, ideal clocks | WNS no worse than -47 ps | -0.2 ps / -0.2 ps | +0.7 ps / 0 | `make place-slice`, `make place-top` |
| Setup WNS / TNS after the clock tree | 0 | -21.4 ps / -33.1 ps | -107.9 ps / -2,515 ps | `make cts-slice`, `make cts-top` (runs/slice_route.rst, runs/top_clock.rst) |
| Setup WNS / TNS at global route, repaired | 0 | -17.3 ps / -104 ps (first attempt) | | runs/slice_route.rst |
| Clock latency / skew (`report_clock_skew`) | | 313 to 458 ps / 144 ps | 508 to 1,093 ps / 585 ps | `4_cts` reports |
| Coverage, lines / branches | 90% | 99.9% / 99.7% | pass | `signoff run --only coverage` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 28 of 30 / 17 of 20 | `signoff run --only mutants` |
| Scan chains | every flop on a chain | 2 chains, 9,569 and 9,570 flops, pass | 10 chains, pass | `scripts/scan_shift.sh` on placed netlists |
| Four-state reset | no unknown control output | | pass | `scripts/reset_x.sh` |
| Die | | 257.0 x 177.1 um | L outline in a 779.0 x 435.2 um box, notch 25.0% | specification section 12 |
| Routing, hold, IR drop, DRC, LVS, flat timing, ECO | see requirements | not finished | not run | |

Open items are listed with their figures in [signoff/pending](signoff/pending).
The nine surviving mutants are listed in the mutant check's notes; probes in
scratch copies of the RTL found none of them reaching an output, which is
reasoning and simulation, not proof.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/models/ | Simulation models of the two SRAM macros |
| model/ | Bit-exact Python reference model and the vector generators |
| tb/ | Top and slice testbenches |
| tests/ | Unit benches (tests/unit) and generated vectors and check inputs (tests/cases) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Yosys and OpenROAD Tcl flow: library, and setup, floorplan, place, clock and ECO files per level |
| scripts/ | Project checks: floorplan and scan targets, scan shift, flat timing, slot-level and four-state runs, CI and sign-off sets |
| designs/, signoff/ | Sign-off configuration per level; the `*.limits.toml` files are the specification's limits |
| doc/, runs/ | Specification, interface, review record, run records |

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), Yosys with read_slang,
OpenROAD, KLayout (stream-out), Verilator, Icarus Verilog, Python 3 and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. No file of the kit is copied into the
repository.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the unit
benches, the flow of `irc_slice` through global placement with its entry
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the floorplan and scan check with its failure
cases, and `signoff run --early` on both levels.

| Command | Does |
|---|---|
| `make ci` | The CI set above, about 45 minutes |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of a level (`THREADS=4` by default) |
| `make cts-slice`, `make route-slice`, `make final-slice`, `make gds-slice` | Clock tree, global and detailed route, fill and extraction, GDS of the slice; `-top` targets alike |
| `make abstract-slice` | LEF abstract and Liberty of the routed slice, one corner a session |
| `make signoff` | Every level to GDS, `signoff run` on each level, and the project's checks (`scripts/signoff.sh`); takes hours |
| `scripts/scan_shift.sh LEVEL NETLIST...` | Scan shift through every chain of a netlist; `tests/scan/run_scan.sh` adds its failure cases |
| `scripts/slot_run.sh`, `scripts/reset_x.sh` | Whole slots against the 530,000-cycle bound; four-state reset run |
| `CORNER=SS MODE=func sta -exit scripts/flat_timing.tcl` | Top and slices timed as one netlist with their SPEFs, with clock insertion per level |
| `tb/run_bench.sh` | Both benches outside the sign-off command |
| `tests/unit/run_unit.sh` and siblings | Unit benches |
