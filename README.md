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

The design is not signed off. The RTL, the reference model, both benches and
the flow through placement of both levels are in place. Routing, clock trees,
GDS and the full sign-off run are open, as is the second-stepping ECO.

The table gives each target against the measured result and the run that
gave it. Placement figures are at SS with placement parasitics, ideal clocks,
5% OCV and 28 ps uncertainty, and rest in part on typical-only SRAM views, so
they are estimates.

| Target | Required | irc_slice | irc_top | Run |
|---|---|---|---|---|
| Cycles a full subband (`bench_subband_cycles`) | at most 14,500 | 11,226 | 11,704 | `signoff run --only bench`, workload runs |
| Cells at synthesis (planned size) | 28,000 / 18,000 | 155,768 (pending: over the limit) | 24,135 own logic | `make synth-slice`, `make synth-top` (runs/synth_sizing.rst) |
| `LANES` | 3 or 4 | 4 (3 takes about 14,600 cycles) | | runs/synth_sizing.rst |
| Starting utilization of the slice | 54% | 54% | | `make floorplan-slice` |
| Placed setup WNS / TNS at 943 ps | WNS no worse than -47 ps | +0.3 ps / 0.0 ps | +7.5 ps / 0.0 ps | `make place-slice`, `make place-top` |
| Standard-cell area after placement | | 20,339 um2 (142,960 cells) | 6,361 um2 (36,615 cells with taps) | placed databases |
| SLVT share after placement | at most 35% | 8.3% | 12.5% | placed databases |
| Die | | 257.0 x 177.1 um | L outline in a 779.0 x 435.2 um box, notch 25.0% | `make place-slice`, `make place-top` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 28 of 30 / 17 of 20 with the failing seed-50 run left out (pending) | `signoff run --only mutants` |
| Hold, routing, IR drop, DRC, LVS, ECO | see requirements | not run | not run | |

Open items are listed with their figures in [signoff/pending](signoff/pending).
The top bench's `registers` run with seed 50 fails and stays in the run list.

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
| scripts/ | Project checks (floorplan and scan targets) |
| designs/, signoff/ | Sign-off configuration per level; the `*.limits.toml` files are the specification's limits |
| doc/, runs/ | Specification, interface, review record, run records |

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS signs a level off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. No file of the kit is copied into the
repository.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks on both levels, the unit
benches, the flow of `irc_slice` through global placement with its entry
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the floorplan and scan check with its failure
cases, and `signoff run --early` on both levels.

| Command | Does |
|---|---|
| `make ci` | The CI set above, about 40 minutes |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of a level (`THREADS=4` by default) |
| `make abstract-slice` | LEF abstract and Liberty of the placed slice, one corner a session |
| `tb/run_bench.sh` | Both benches outside the sign-off command |
| `tests/unit/run_unit.sh` and siblings | Unit benches |
