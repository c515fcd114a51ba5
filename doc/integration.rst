.. ---------------------------------------------------------------------------
.. integration.rst : Timis-IRC notes for chip integration
.. ---------------------------------------------------------------------------

==========================================
Timis-IRC integration notes
==========================================

1 Deliverables
==============

``irc_top`` is delivered as a hard block with an L outline, built from four
copies of the hardened partition ``irc_slice`` in ASAP7. Both levels are
handed off with the same set of views, which ``make handoff`` collects from
the finished layouts into ``build/handoff/irc_slice`` and
``build/handoff/irc_top``. With ``REV=B`` the same rules take the second
stepping's databases and write ``build/handoff/irc_slice_revb`` and
``build/handoff/irc_top_revb``. The views of one level are listed below.

.. table:: Hand-off views of one level

   ======================  ==============================================================
   File                    Content
   ======================  ==============================================================
   LEVEL.gds               Final layout, filled. The fakeram cells are empty
                           (section 8)
   LEVEL.lef               LEF abstract: outline, signal and supply pins, obstructions
   LEVEL.v                 Gate-level netlist of the final database, without tap, fill
                           and decap cells
   LEVEL_SS.lib            Liberty at SS (0.63 V, 100 C)
   LEVEL_TT.lib            Liberty at TT
   LEVEL_FF.lib            Liberty at FF
   LEVEL_SS.spef           Parasitics of the final layout, one file per corner. The kit
   LEVEL_TT.spef           has one set of RC rules, so the three files hold the same
   LEVEL_FF.spef           extraction
   LEVEL.func.sdc          Functional mode constraints
   LEVEL.shift.sdc         Scan shift constraints
   SHA256SUMS              Checksums of the files above
   ======================  ==============================================================

Times are in ps and capacitances in fF, the units of the kit's Liberty. The
Liberty of each corner is written in an OpenROAD session of its own, because
a session with several corners loaded gives the fast view the slow delays.
The top's Liberty is timed on the top's own SPEF with the slice's Liberty of
the same corner and without drivers on its inputs, so that the driver of
the chip is not counted twice. The slice's Liberty is timed on its SPEF,
and the top of run record top_trunk was built and run through sign-off on
the views of the slice of run record slice_trim. The signed-off slice of
run record slice_eco_trim kept the same outline, pins and abstract, and its
hold at FF had 0.4 ps to spare, so hold at its input registers should be
read in flat timing, which can read a block's hold a few ps worse than the
block alone. Those views were lost with their machine. The views of the
slice on the current RTL are written in the build folder from a final
database that is not signed off: its slew check is open at 26 pins at SS
(run record slice_fixed, section 10); they are not handed off (section 10 below).

The SDC files are written by the timer from the project's constraints of
each mode, with the clock tree propagated. The port budgets refer to the
clock at one register of the level, the one nearest the mean clock arrival
of the port registers (``-reference_pin``), and that register is chosen at
SS. The reasons for the exceptions are given in section 4.3, since the
written files carry none.

2 Abstracts and pins
====================

2.1 Slice
---------

The slice is a rectangle of 256.986 x 177.120 um. Its abstract obstructs M1
to M6 from x 1.080 to 255.906 um and from the south edge up to y 176.135
um. All 568 signal pins lie on the south edge on M5, 0.024 x 0.084 um, at a
pitch of 0.096 um, in three groups listed below. Positions are pin centres
from the slice's origin.

.. table:: Slice pin groups on the south edge (M5)

   ============  =====  ====================  =====================================================
   Group         Pins   x (um)                Pins in order, west to east
   ============  =====  ====================  =====================================================
   Input         260    39.420 to 64.284      in_data[0] to [255], in_kind, in_last, in_ready,
                                              in_valid
   Control       50     126.876 to 131.580    cfg_floor[15:0], cfg_load[15:0], cfg_rbs[8:0],
                                              core_clk, core_rst_n, scan_en, scan_in[1:0],
                                              scan_out[1:0], sts_busy, sts_error
   Output        258    184.092 to 208.764    out_data[0] to [255], out_ready, out_valid
   ============  =====  ====================  =====================================================

The full order, with each pin's layer and position, is the generated file
``flow/irc_slice/pin_order.txt``. ``make check-pin-order`` compares it with
the slice's current abstract, and ``make pin-order`` writes it again after a
change of the slice's pins. Rev B keeps the pins and the outline of rev A,
so the same file serves both steppings.

2.2 Top
-------

The top's outline is an L, the bounding box of 779.004 x 435.240 um less a
notch at the north-east corner for the channel estimator, from x 547.452 um
and y 69.120 um to the box's corner. The abstract's SIZE is the bounding
box, since the kit's technology LEF has no overlap layer, and its
obstructions cover M1 to M9 over the L only, so the notch is free for the
estimator's cells and wires. A chip placer that checks macro overlap on
SIZE must be told to allow the estimator in the notch. Signals use M1 to
M7, and M8 and M9 carry power only. The pin groups are listed below.

.. table:: Top pin groups

   =========================================  ======  =====  ===============================
   Pins                                       Edge    Layer  Position (um)
   =========================================  ======  =====  ===============================
   in_data[255:0]                             Notch   M4     x 547.332, y 71.388 to 198.876
                                              west
   in_carrier, in_kind, in_last, in_ready,    Notch   M5     y 69.000, x 551.580 to 585.324
   in_valid                                   south
   out_carrier, out_data, out_exp, out_last,  South   M5     x 195.996 to 224.700
   out_layer, out_ready, out_sinr,
   out_subband, out_tone, out_valid
   scan_en, scan_in, scan_out, core_rst_n,    South   M5     x 419.868 to 421.980
   core_clk
   reg_clk, reg_rst_n, reg_req, reg_write,    West    M4     y 61.788 to 69.084
   reg_addr, reg_wdata, reg_rdata, reg_ack
   =========================================  ======  =====  ===============================

Pins on M4 are 0.084 x 0.024 um on the west edge and 0.240 x 0.024 um on the
notch. Pins on M5 are 0.024 x 0.084 um on the south edge and 0.024 x 0.240
um on the notch.

3 Clocks
========

3.1 Insertion delay
-------------------

The clock arrivals at SS on the extracted layouts are listed below, from the
project's clock report on each level's final database (run records
slice_trim for the slice, top_trunk for the top). The top's figures stop
at a slice's clock pin, and the slice's figures start there. Earliest is
the early arrival with the 5% derate, latest the late one.

.. table:: Clock insertion delay at SS

   =========  ========  ==========================  =====  ====================  =========
   Level      Clock     Sinks                       Count  Earliest to latest    Mean
                                                           (ps)                  (ps)
   =========  ========  ==========================  =====  ====================  =========
   irc_slice  core_clk  Flip-flops                  19248  301.8 to 438.9        394.6
   irc_slice  core_clk  SRAMs                       4      324.1 to 481.1        424.4
   irc_top    core_clk  Flip-flops                  8967   667.7 to 946.9        811.6
   irc_top    core_clk  SRAMs                       4      645.4 to 819.3        792.2
   irc_top    core_clk  Slice clock pins            4      311.7 to 393.7        368.3
   irc_top    reg_clk   Flip-flops                  65     74.5 to 92.5          90.3
   =========  ========  ==========================  =====  ====================  =========

The top's clock is a designed trunk (specification section 8.1): its
registers are delayed to the slices' registers, whose pins are fed early
by the slices' insertion delay. Timed flat, with both levels' netlists and
SPEF, core_clk reaches the slices' registers from the top's pin at 577.7
to 830.1 ps (mean 673.8 ps) and the top's own at 645.4 to 946.9 ps (mean
757.3 ps) at SS, as the flat timing script measures them (run record
top_trunk).

3.2 Clock at the ports
----------------------

The port budgets of section 4 are measured from the mean clock arrival at
the level's port registers, which sign-off's clock check gives below (run
records slice_trim and top_trunk). The chip's registers that talk
to a port should therefore be clocked at about this arrival, measured from
the top's clock pin. The port registers' spread counts against the budget.

.. table:: Clock arrival at the port registers

   =========  ========  ======  ==============  ==============  ==========
   Level      Clock     Corner  Mean (ps)       Spread (ps)     Limit (ps)
   =========  ========  ======  ==============  ==============  ==========
   irc_slice  core_clk  SS      366.3           32.8            47.2
   irc_slice  core_clk  TT      272.8           30.2            47.2
   irc_slice  core_clk  FF      221.1           30.4            47.2
   irc_top    core_clk  SS      757.3           38.1            47.2
   irc_top    core_clk  TT      576.2           34.8            47.2
   irc_top    core_clk  FF      473.4           36.0            47.2
   irc_top    reg_clk   SS      83.8            3.1             500
   =========  ========  ======  ==============  ==============  ==========

The latest port register at SS is ``g_queue[3].u_outq.head_data[216]_reg``
at 795.4 ps.

4 Port timing
=============

4.1 Budgets
-----------

Every port is registered next to its pin. The budgets of the block
specification (Timis-IRC LMMSE-IRC weight engine, section 11) are listed
below as the constraints give them. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 10 fF.

.. table:: Port budgets

   ===============================  ======  ==========  ================  ================
   Ports                            Mode    Clock       Input delay (ps)  Output delay (ps)
                                                        max / min         max / min
   ===============================  ======  ==========  ================  ================
   Top ``in_`` inputs, out_ready,   func    core_clk    380 / 0
   scan_in[8:0]
   Top ``out_`` outputs, in_ready,  func    core_clk                      470 / 0
   scan_out[8:0]
   Top ``reg_`` ports, scan_in[9],  func    reg_clk     4,500 / 0         4,500 / 0
   scan_out[9]
   Every top port                   shift   core_clk,   4,000 / 0         4,000 / 0
                                            reg_clk
   Slice ports                      func    core_clk    707.2 / 0         707.2 / 0
   Slice ports                      shift   core_clk    4,000 / 0         4,000 / 0
   ===============================  ======  ==========  ================  ================

The slice budget leaves a quarter of the 943 ps period (235.8 ps) inside the
slice at each port. The reset pins have no port budget (section 5), and
``scan_en`` is held at 0 in func and at 1 in shift.

4.2 Results at sign-off
-----------------------

The worst port paths at sign-off are listed below (run records
slice_signoff and top_trunk). Input paths are counted with the
register-to-register paths in sign-off's setup figure and are not reported
apart.

.. table:: Port slack at sign-off, func mode

   =========  ==================  ======  ===========  =================================
   Level      Check               Corner  Slack (ps)   Worst path
   =========  ==================  ======  ===========  =================================
   irc_slice  Output setup        SS      -5.2         out_data[113]_reg to out_data[113]
   irc_slice  Output setup        TT      +48.1        to scan_out[1]
   irc_slice  Output setup        FF      +68.7        to scan_out[1]
   irc_slice  Output hold         SS      +123.9       in_ready_reg to in_ready
   irc_top    Output setup        SS      -108.5       u_slice0/scan_out[1] to
                                                       scan_out[1], 9 of 346 endpoints
   irc_top    Output setup        TT      -9.7         as at SS
   irc_top    Output setup        FF      +47.6        as at SS
   irc_top    Output hold         SS      +89.1        u_slice3/scan_out[0] to
                                                       scan_out[6]
   irc_top    Output hold         FF      +37.8        as at SS
   =========  ==================  ======  ===========  =================================

In shift mode the output paths of both levels meet their budgets with at
least 5.4 ns to spare at every corner, and the slice's worst shift setup
path, which starts at ``in_data[140]``, has 5.76 ns.

4.3 Exceptions
--------------

The top's constraints carry the exceptions below, in both modes. There are
no multicycle paths.

.. table:: Timing exceptions of the top

   =========================================  ===================  ====================================
   Paths                                      Exception            Reason
   =========================================  ===================  ====================================
   core_rst_n, reg_rst_n to every register    set_max_delay 943    Asynchronous pins into two-stage
                                              ps, hold false       synchronizers. The release must
                                                                   land within one core period
   reg_clk to core_clk and back               set_max_delay 943    Asynchronous clocks. The handshake
                                              ps, hold false       crosses through synchronizers, and
                                                                   its data is held while sampled
   =========================================  ===================  ====================================

Both bounds ignore clock latency. The slice's constraints have no false
path, multicycle path or delay bound.

5 Resets
========

Both reset pins of the top are active low with asynchronous assertion. Each
enters a two-stage synchronizer in its own clock domain and then acts
synchronously. The chip's reset source needs no timing relation to either
clock, and the path from each pin to its first synchronizer stage is
bounded to 943 ps. The slice's ``core_rst_n`` is a synchronous reset driven
by the top through one register in the top and two in the slice, so the
chip never drives it.

Both resets must be applied after power-up, and each must stay low for at
least the time below (Timis-IRC interface, section 6.2).

.. table:: Minimum reset lengths

   ============  ====================
   Reset         Minimum low time
   ============  ====================
   core_rst_n    16 core_clk cycles
   reg_rst_n     4 reg_clk cycles
   ============  ====================

``in_ready`` and ``out_valid`` are defined low only from the 3rd core_clk
edge after ``core_rst_n`` falls (Timis-IRC interface, section 6.1). From
power-up until then their values follow the flip-flops' start state, so the
chip must not take a word or a beat in that window. The register port serves
accesses from the 35th core_clk edge after ``core_rst_n`` rises, provided that
``reg_clk`` stays within the period limits of the Timis-IRC interface,
section 4.2.

6 Scan and test mode
====================

The block has full scan in ten chains, one clock domain each. With
``scan_en`` = 1 every scan flip-flop shifts and every clock gate is open,
and both clocks run at 10 ns. The chains are listed below, with their
lengths from the floorplan check on the final netlists (run records
slice_trim and top_trunk).

.. table:: Scan chains

   ========================  ==========  =================================  =========
   scan_in, scan_out bits    Clock       Chain                              Flip-flops
   ========================  ==========  =================================  =========
   [2s+1:2s], s = 0 to 3     core_clk    Two chains of slice ``s``          9,624 each
   [8]                       core_clk    Top registers                      8,965
   [9]                       reg_clk     Top registers                      63
   ========================  ==========  =================================  =========

ASAP7's scan flip-flop has only an inverted output, so every stage inverts,
and a chain's output is the input inverted once per stage. The first stages
of the synchronizers are plain flip-flops outside every chain. No chain
crosses between clocks, so none has a lockup latch. The shift through every
chain of both final netlists passes the project's scan shift check (run
record top_trunk). Capture is timed by the func mode,
and no separate capture mode is constrained.

7 Power and supplies
====================

7.1 Supply pins
---------------

Each level has one supply pair, VDD and VSS, with the pins listed below.

.. table:: Supply pins

   =========  =====  =====================  ======  =======  =========  ===============================
   Level      Layer  Direction              Width   Pitch    Pins per   Extent
                                            (um)    (um)     net
   =========  =====  =====================  ======  =======  =========  ===============================
   irc_slice  M6     East-west              0.288   5.40     33         x 1.080 to 255.906 um
   irc_top    M9     North-south            1.600   25.00    31         22 over the full height, 9 over
                                                                        the hub east of x 555 um
   =========  =====  =====================  ======  =======  =========  ===============================

The top reaches each slice's M6 straps from its own M7 straps. The slices'
pins are internal to the top and need nothing from the chip.

7.2 Power
---------

The power of each level on the sustained workload run at the rated clocks,
in func mode at TT, is listed below (sign-off's power check as recorded in
run records slice_trim for the slice and top_trunk for the top). These figures are estimates. The SRAM power is only what
the typical views and the specification's 6 mW per 256 x 128 and 7 mW per
64 x 256 macro give, and the activity comes from a run without cell delays,
which leaves glitch power out.

.. table:: Power at TT, func mode

   =========  ==========  ===============================  ===========  ===========
   Level      Total (mW)  Of which macros (mW)             Leakage      Workload
                                                           (mW)
   =========  ==========  ===============================  ===========  ===========
   irc_slice  98.16       37.98 (four SRAMs)               0.74         seed 11
   irc_top    457.2       420.7 (four slices at 98.16      0.64         seed 1
                          each and the four queue SRAMs)   (own cells)
   =========  ==========  ===============================  ===========  ===========

7.3 Grid at the bumps
---------------------

The static IR drop of 3% per rail is shared as 1% inside a slice and 2% in
the top's grid (Timis-IRC LMMSE-IRC weight engine, section 10). The chip
must feed the top's M9 straps from bumps on a 50 um grid with VDD and VSS
alternating, with a connection to every one of the 31 VDD and 31 VSS
straps. Both levels' drop
figures below were found with ideal supplies on every supply pin shape, so
the drop in the bumps and in the chip's own grid is not in them.

.. table:: Static IR drop at the workload's power

   =========  ===========  ===========  ==========  ===========================
   Level      VDD          VSS          Limit       Worst place
   =========  ===========  ===========  ==========  ===========================
   irc_slice  0.40%        0.40%        1%          u_buffer_a at (17.7, 31.5)
   irc_top    1.19%        1.16%        2%          u_slice3 (VDD), u_slice0
                                                    (VSS) at their centres
   =========  ===========  ===========  ==========  ===========================

The drop with the chip's bump grid has not been computed.

8 SRAM views
============

The block holds two kinds of SRAM macro, both from the kit's fakeram set.
Each slice has two 256 x 128 banks (fakeram_256x128) and two 64 x 256
channel buffers (fakeram7_64x256), and the top has four 64 x 256 output
queues. The fakerams have typical timing views only, which every corner
uses with a derate of 10% in place of 5%. Every figure that rests on them
is an estimate: timing through an SRAM at any corner, the slice's Liberty,
all power and IR drop figures. The fakerams have no layout, so their cells
are empty in both GDS files, and the chip's SRAM layouts must be merged in
their place.

9 Revisions
===========

Rev B, the second stepping, is a timing-only ECO on rev A's routed
database. It keeps rev A's pins and outline, so the abstracts, the pin
order and section 2 hold for both. The differences are listed below. The
rev B stage (``make revb-slice``, ``make revb-top``) repairs slew, setup and
hold on rev A's final database with only new and resized cells moving, and
``make check-eco`` holds the result to the changed-cell share, moves,
macros, grid, hold-buffer area and SLVT share. The slice's rev B with a
sign-off run is routed on the rev A of run record slice_trim; its rebuild
as the trim of the signed-off rev A's route has not been routed through
(run record slice_eco_trim, section 7). The top's rev B repair session on
the rev A of run record top_trunk stopped at its buffer cap after 3,163
slew buffers, so the top has no rev B database.

.. table:: Rev A and rev B

   ==============================  ============================  ================================
   Item                            Rev A                         Rev B
   ==============================  ============================  ================================
   Hold uncertainty                5 ps                          10 ps
   Maximum data-net transition     150 ps                        100 ps
   Setup uncertainty, derates      28 ps, 5% (10% on SRAMs)      as rev A
   Database                        the flow's layout             ECO on rev A's routed database
   Constraints                     LEVEL.MODE.sdc                LEVEL.revb.MODE.sdc
   Hand-off folders                irc_slice, irc_top            irc_slice_revb, irc_top_revb
   Status                          slice signed off; top built,  slice routed, 1.51% of its
                                   not signed off                cells changed; top repair
                                                                 stopped at its cap, over
                                                                 5.6% changed (4% allowed)
   ==============================  ============================  ================================

10 Items not signed off
=======================

No level is signed off on the current RTL. Rev A of the slice was signed
off (SIGNOFF PASS, run record slice_eco_trim) on the RTL before the
covariance unit's port fix; the top and both rev B databases were not. The
open items
are listed below with their figures at SS unless a corner is named (run
records top_trunk and slice_eco_trim). The top's routing, LVS and IR
checks and its port-register skew pass on the rebuilt top. Its check of
its levels failed in its sign-off run, made before the slice passed; the
top's GDS has since been streamed again with the signed-off slice's GDS,
and the top's sign-off has not been run on it.

The top's RTL has changed since that build, each change for a timing
report (design review C1 to C3): the arbiter registers its grant, so a
queue's new head word is passed one cycle later, the scaler forms its
divisor triple from the divisor register, and a dropped word reaches the
DROPPED counter three core cycles after its transfer instead of two. Its
ports and register map are unchanged. The top has not been built on this
RTL beyond trials to global route (run record top_hub), so no top layout
or view of this RTL exists.

Two faults were fixed after those builds (design review C4 and C5, run
record rtl_fixes). In the slice, a covariance chunk whose residuals arrive
a few cycles after its sweep could start now waits up to 8 cycles, so
that its partial-sum reads and the previous chunk's writes do not share a
cycle at the factor bank's port; the slice's ports and cycle counts at full
rate are unchanged. At the top, the register port offers the core only a
request whose ``reg_req`` is high, and after a core reset it serves only
once it has seen ``reg_clk`` run, so no access is performed from the
flip-flops' power-up state (Timis-IRC interface, sections 4.2 and 6.2).

The databases of the earlier builds were lost with their machine. The
slice is laid out again on the fixed RTL by make from an empty build
folder (run record slice_fixed): setup and hold pass with its other
sign-off checks, and 26 pins at SS and 30 at FF miss the 150 ps slew
limit, so it is not signed off. Its views are written in the build folder
and not handed off; the top has not been laid out through sign-off on the
fixed RTL.

.. table:: Open items

   ===========================  ==========================================================
   Item                         Figures
   ===========================  ==========================================================
   Top setup and hold           Setup -247.5 ps (800 endpoints, -45.4 ns), TT -65.3 ps,
                                FF met, and output setup -108.5 ps at scan_out[1]. Hold
                                -79.8 ps (289 endpoints), TT -69.1 ps (309), FF -67.9 ps
                                (822)
   Flat timing                  Func setup -213.5 ps, TT -64.5 ps, FF met. Func hold
                                -79.8 ps, TT -69.1 ps, FF -67.9 ps. Shift hold -44.9 ps,
                                TT -27.5 ps, FF -38.0 ps
   Top slew and clock slew      1,032 pins over 150 ps, worst 1,135 ps, on bus nets that
                                the router took round a south slice. Clock slew 147.8 ps
                                at TT at 89 pins
   Chip-level IR drop           Not computed with the chip's bump grid
   Rev B                        Slice routed on the rev A before the ECO (run record
                                slice_trim): setup -87.3 ps at
                                in_data inputs, hold FF -24.1 ps and 317 pins over
                                100 ps in the flow's report, 1.51% of the cells
                                changed; top (run record top_trunk) repair stopped at
                                its buffer cap after 3,163 slew buffers, 5.6% of the
                                cells, with 3,708 pins over 100 ps at its start
   ===========================  ==========================================================
