.. ---------------------------------------------------------------------------
.. specification.rst : Timis-IRC block specification
.. ---------------------------------------------------------------------------

==========================================
Timis-IRC LMMSE-IRC weight engine
==========================================

1 Overview
==========

Timis-IRC computes per-layer interference-rejection combining weights for the
receiver of an 8-antenna NR handset modem. It serves up to four component
carriers of up to 273 resource blocks (RBs) at 30 kHz subcarrier spacing, with
four layers per tone. The top level ``irc_top`` holds four copies of the
hardened partition ``irc_slice`` (``u_slice0`` to ``u_slice3``), one per
carrier, and the units that the carriers share. The design is implemented in
ASAP7 and runs at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C).

For every carrier the channel estimator sends the DMRS residuals of a slot,
then the channel estimates of every tone and layer. Each slice forms the
interference-plus-noise covariance of every 12-RB subband, factors it as
L D L^H and solves for every tone's four layer columns. The shared scaler at
the top removes the bias, reports the per-layer SINR and formats the weights
for the combiner.

2 Function
==========

2.1 Subbands
------------

A carrier of ``B`` RBs (register ``CARRIER_RBS``, 1 to 273) is processed in
``ceil(B / 12)`` subbands. Every subband has 12 RBs except the last, which has
``B - 12 (ceil(B / 12) - 1)`` RBs. A subband of ``b`` RBs has ``N = 12 b``
tones (12 to 144). A 273-RB carrier has 23 subbands, the last with 9 RBs.

2.2 Computation
---------------

For subband ``s`` the slice performs the steps below. The reference model
(``model/irc_model.py``) is the bit-exact definition of every rounding step,
and the functions named in parentheses give the exact integer arithmetic.

1. Covariance (``covariance``). The sum ``A = sum r r^H`` over the subband's
   ``N`` residual vectors is accumulated exactly in 40-bit I and Q. The bank
   holds ``R = A 2^-e`` in 20-bit entries, where the subband exponent ``e`` is
   chosen so that the largest diagonal entry lies in [2^18, 2^19). The
   diagonal load ``(Dmax * LOAD) >> 16`` is then added to every diagonal
   entry, and the pivot floor is ``max(1, (Dmax * FLOOR) >> 16)``, where
   ``Dmax`` is the largest diagonal entry before the load.
2. Factor (``factor``, ``pivot_reciprocal``). R is factored column by
   column as L D L^H. Every pivot is clamped to the floor before its
   reciprocal, so that rank-one and rank-deficient subbands give finite
   weights. The reciprocal is held as ``1/d = q 2^-(p+15)`` with a 15-bit
   mantissa ``q`` in [2^14, 2^15) and a 5-bit exponent ``p``.
3. Solve (``solve``). For each tone and layer, with ``h`` the layer's
   8-antenna channel column, the slice computes ``y`` from ``L y = h``,
   ``z = D^-1 y 2^pmin`` and ``x`` from ``L^H x = z``, where ``pmin`` is the
   smallest reciprocal exponent of the subband. The same step accumulates
   the gain ``g = sum Re(y_k* z_k)``, so that ``g 2^-pmin = h^H R^-1 h``.
4. Output word (``slice_word``). ``x`` is normalized to 14-bit I and Q with a
   word exponent, and ``g`` to a 12-bit mantissa and exponent.
5. Scaler (``scale``, at the top). The unbiased weight is ``w = x / g`` and
   the SINR estimate is ``N g 2^-(e + pmin)``. A layer whose SINR is below
   the register ``SINR_FLOOR`` (an untransmitted layer, ``g = 0``) gets zero
   weights, zero SINR and a zero exponent. Large results saturate.

Because R is the sum and not the mean, the factor ``N`` is applied to the
SINR at the scaler. The load and the floor are fractions of the largest
diagonal, so they scale with R, and the weights ``x / g`` do not depend on
``N``. The SINR is therefore correct for every subband length from 12 to 144
tones.

2.3 Per-layer form
------------------

Inter-layer interference is not part of R, so the weights are per-layer IRC
weights, and the SINR leaves out the other layers of the same transmission.
A full 4 x 4 LMMSE step per tone would cost about 200 further lane
operations per tone and does not fit the cycle budget of section 5.

2.4 Number formats
------------------

The formats below are used throughout. I is in the low half of every complex
field.

.. table:: Number formats

   ================================  ============================================
   Quantity                          Format
   ================================  ============================================
   Residual, channel estimate        16-bit signed I and Q
   Lane multiplier                   16 x 16 signed, four per complex lane
   Lane accumulator                  40-bit signed I and Q
   Covariance bank entry             20-bit signed I and Q, exponent ``e`` per
                                     subband in [-11, 20]
   Factor entry L                    16-bit signed I and Q, 11 fraction bits
                                     (range about +/-16)
   Pivot reciprocal                  15-bit mantissa ``q``, 5-bit exponent ``p``
   Weight (output)                   16-bit signed I and Q, word exponent
                                     ``out_exp``: ``w = out_data 2^out_exp``
   SINR (output)                     16-bit unsigned, linear, 6 fraction bits
   ================================  ============================================

The range of L covers an antenna 20 dB weaker than the others (|L| = 10).
Entries of L beyond the range saturate.

3 Architecture
==============

3.1 Slice units
---------------

All arithmetic of a slice runs on one array of ``LANES`` complex
multiply-accumulate lanes. ``LANES`` is a parameter of ``irc_slice``; section
5 gives the choice.

.. table:: Slice units

   ========================  ============  ================================================
   Unit                      Module        Function
   ========================  ============  ================================================
   Lane array                irc_lane      Complex MAC with four column accumulators, a
                                           scratch accumulator, 4 x 8 vector registers and
                                           a gain pair; operations of section 3.3
   Covariance accumulator    irc_cov       Stages residuals in the channel buffer, issues
                                           the outer-product sweeps, keeps partial sums in
                                           the factor bank, normalizes each subband
   LDL factor unit           irc_ldl       Reads the covariance bank, issues trailing
                                           updates and L scaling on lane 0, writes L and
                                           the reciprocals to the factor bank
   Pivot reciprocal          irc_recip     Serial radix-4 divider, result 11 cycles after
                                           the pivot
   Forward-backward solver   irc_solve     Loads channel columns from the ping-pong buffer,
                                           issues the three solve steps, forms output words
   Sequencer                 irc_seq       Orders the phases and owns the lanes' issue slots
   ========================  ============  ================================================

3.2 Top units
-------------

.. table:: Top units

   ========================  ============  ================================================
   Unit                      Module        Function
   ========================  ============  ================================================
   Input distributor         irc_dist      Registers the input port, steers each word to
                                           the FIFO of its carrier, drops words of a
                                           disabled carrier's slot and counts them
   Output queue              irc_outq      One 64-word SRAM queue per slice
   Arbiter                   irc_arb       Round-robin choice of the next queue
   SINR and output scaler    irc_scale     One word every 4 cycles with 4 multipliers:
                                           1/g, w = x / g, SINR, output format
   Register port             irc_regs      reg_clk request and acknowledge port,
                                           registers in the core domain
   ========================  ============  ================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``irc_sram_256x128``, ``irc_sram_64x256``, ``irc_clock_gate`` and
``irc_sync``.

3.3 Lane operations
-------------------

Every cycle the sequencer presents at most one operation to every lane. The
operation's fields select two complex 16-bit operands ``a`` and ``b``, form
``P = a b`` or ``P = a conj(b)``, and update one accumulator ``acc``
(40-bit I and Q).

.. table:: Lane operation kinds

   ==========  =====================================================================
   Kind        Effect
   ==========  =====================================================================
   MAC         acc = init +/- P, with P = a b or a conj(b)
   POWER       acc.I = init.I + |a|^2, acc.Q = init.Q + |b|^2
   SCALE       acc = a b with b real; the result is rounded by a per-operation
               shift, and the gain pair adds Re(conj(a) result) to the column's gain
   ==========  =====================================================================

The initial value is the accumulator itself (continue), zero, a vector
register element shifted left by the operation's shift, or an external 80-bit
value. On the last operation of an accumulation the lane rounds the
accumulator by the operation's shift (round half up), saturates it to 16 bits
and writes it to a vector register element, or hands the full accumulator to
the requesting unit. An operation presented in cycle t sees the write-back
of every operation presented in cycle t - 6 or earlier.

3.4 Schedules
-------------

*Covariance.* Residuals are staged in the channel buffer in chunks of up to
64 tones. For every chunk the lanes sweep the 32 entry operations of the
subband (28 off-diagonal MACs ``r_i conj(r_j)`` and 4 POWER operations for the
diagonal pairs), one entry per lane, streaming the chunk's residuals one per
cycle with the accumulator's add closed in one cycle. Partial sums are kept
in the factor bank between chunks.

*Factor.* The factor of subband s + 1 runs while subband s is solved. Its
112 lane operations take single issue slots on lane 0, and the solver holds
for those cycles. The reciprocal of each pivot is available to lane 0 at
most 13 cycles after the pivot's last update.

*Solve.* Each lane takes one tone and interleaves its four layer columns, one
operation per column in turn, so that a row's dependency is always at least
eight cycles old. A lane group may take tones from both buffer halves.

4 Memories
==========

.. table:: Memories

   ==========================  ==================  ===========  ============================================
   Instance                    Macro               Words x bits Content
   ==========================  ==================  ===========  ============================================
   Covariance bank (slice)     fakeram_256x128     256 x 128    23 subbands of 11 words
   Factor bank (slice)         fakeram_256x128     256 x 128    23 subbands of 9 words (L and 1/d); partial
                                                                sums during the covariance phase
   Channel buffer A, B (slice) fakeram7_64x256     64 x 256     16 tones x 4 layer columns each; residual
                                                                chunks during the covariance phase
   Output queue 0 to 3 (top)   fakeram7_64x256     64 x 256     slice output words (section 6.4)
   ==========================  ==================  ===========  ============================================

Both macros have typical views only. Timing that rests on them is an
estimate and carries a 10% derate.

5 Throughput
============

A slice must finish a subband in at most 14,500 cycles. The lane operations of
a full 144-tone subband are given below.

.. table:: Lane operations of a full subband

   ===========================================  ================  =============  =============
   Phase                                        Lane operations   Cycles, 3      Cycles, 4
                                                                  lanes          lanes
   ===========================================  ================  =============  =============
   Covariance: 144 residuals x 32 entries       4,608             1,584          1,152
   Factor (lane 0 only, stalls the solver)      112               112            112
   Solve: 576 columns x (28 + 8 + 28)           36,864            12,288         9,216
   Total                                        41,584            13,984         10,480
   ===========================================  ================  =============  =============

The gain is accumulated by the lane's gain pair during the SCALE operations,
so it takes no issue slot.

6 Interfaces
============

6.1 Top-level ports
-------------------

The ports of ``irc_top`` are listed below. All ``in_`` and ``out_`` ports are
synchronous to ``core_clk`` and ``reg_`` ports to ``reg_clk``.

.. table:: irc_top ports

   ==================  =====  =========  ==================================================
   Port                Dir    Width      Description
   ==================  =====  =========  ==================================================
   core_clk            in     1          Core clock, 1.06 GHz
   reg_clk             in     1          Register port clock, 100 MHz, asynchronous
   core_rst_n          in     1          Core reset, active low, asynchronous assertion
   reg_rst_n           in     1          Register port reset, active low
   in_valid            in     1          Input word valid
   in_ready            out    4          Ready, one bit per carrier, registered
   in_data             in     256        Residual or channel estimate vector
   in_carrier          in     2          Carrier of the word
   in_kind             in     1          0 residual, 1 channel estimate
   in_last             in     1          Last word of the carrier's slot
   out_valid           out    1          Output word valid, registered
   out_ready           in     1          Combiner ready
   out_data            out    256        Eight weights, 16-bit I and Q
   out_exp             out    8          Signed weight exponent
   out_sinr            out    16         Layer SINR, unsigned, 6 fraction bits
   out_carrier         out    2          Carrier
   out_subband         out    5          Subband, 0 to 22
   out_tone            out    8          Tone within the subband, 0 to 143
   out_layer           out    2          Layer
   out_last            out    1          Last word of the carrier's slot
   reg_req             in     1          Register request
   reg_write           in     1          1 write, 0 read
   reg_addr            in     8          Byte address
   reg_wdata           in     32         Write data
   reg_ack             out    1          Acknowledge, registered
   reg_rdata           out    32         Read data, valid while reg_ack is high
   scan_en             in     1          Scan shift enable
   scan_in             in     10         Scan chain inputs
   scan_out            out    10         Scan chain outputs
   ==================  =====  =========  ==================================================

6.2 Slice ports
---------------

Every slice port is registered next to its pin inside the slice.

.. table:: irc_slice ports

   ==================  =====  =========  ==================================================
   Port                Dir    Width      Description
   ==================  =====  =========  ==================================================
   core_clk            in     1          Core clock
   core_rst_n          in     1          Synchronous reset from the top, active low
   scan_en             in     1          Scan shift enable
   scan_in             in     2          Scan chain inputs
   scan_out            out    2          Scan chain outputs
   in_valid            in     1          Word valid
   in_ready            out    1          Ready, asserted while the slice can take four
                                         more words
   in_data             in     256        Word
   in_kind             in     1          0 residual, 1 channel estimate
   in_last             in     1          Last word of the slot
   out_valid           out    1          Slice word valid
   out_ready           in     1          Queue can take four more words
   out_data            out    256        Slice word (section 6.4)
   cfg_rbs             in     9          Carrier bandwidth in RBs, sampled at slot start
   cfg_load            in     16         Diagonal load fraction
   cfg_floor           in     16         Pivot floor fraction
   sts_busy            out    1          A slot is in progress
   sts_error           out    1          Pulse: in_kind or in_last disagreed with the
                                         word count
   ==================  =====  =========  ==================================================

6.3 Input words
---------------

A word is transferred in a cycle where ``in_valid`` and ``in_ready[in_carrier]``
are both high. For each carrier and slot the estimator sends the ``12 B``
residuals in tone order, then for every subband and tone the four layer
columns in layer order, ``60 B`` words in all. The word carries antenna ``a``
in bits ``[32a+31:32a]``, I in the low half. ``in_last`` marks the last word
of the slot. The ready bits are registered, so the estimator may interleave
carriers freely and a carrier that stalls never blocks another.

6.4 Slice word
--------------

The slice word is the content of one output queue entry.

.. table:: Slice word

   ===========  ==========================================================
   Bits         Field
   ===========  ==========================================================
   223:0        x, 14-bit I and Q, antenna a at [28a+27:28a], I low
   230:224      w_exp, signed: weight exponent before the reciprocal
   242:231      g_mant, 12-bit gain mantissa in [2^11, 2^12), or 0
   249:243      s_exp, signed: SINR exponent
   253:250      rb, RBs in the word's subband (1 to 12)
   254          last word of the slot
   255          0
   ===========  ==========================================================

7 Clocks, resets and test
=========================

7.1 Clocks
----------

.. table:: Clocks

   ==========  =======  ===========  ====================================
   Clock       Mode     Period       Domain
   ==========  =======  ===========  ====================================
   core_clk    func     0.943 ns     Slices, distributor, queues, scaler,
                                     registers
   reg_clk     func     10 ns        Register port handshake
   core_clk    shift    10 ns        Scan shift
   reg_clk     shift    10 ns        Scan shift
   ==========  =======  ===========  ====================================

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
Every clock gate is an ICG whose test enable is ``scan_en``, and every gate is
held open while its domain is in reset.

7.2 Resets
----------

Each reset pin passes a two-stage synchronizer in its own domain and then acts
synchronously, so that every flip-flop can be a scan flip-flop. A third
register stage follows the synchronizer. The handshake outputs of a port
(``in_ready``, ``out_valid``, ``reg_ack``) are registers that the second
synchronizer stage clears one cycle before the third stage resets the logic
behind them, and that are released one cycle after that logic. They change
only on their own clock. Words accepted between the pin's assertion and the
clear are discarded by the reset.

A core reset alone clears all four slices, the distributor, the queues, the
scaler and the registers, and ends every slot in progress. The register port's
reg_clk side is unaffected; a register transfer in flight completes after the
core reset ends. A register port reset alone returns the reg_clk side to idle
and leaves the core domain and its registers unchanged. A transfer is never
acknowledged while the core domain is in reset.

.. table:: Minimum reset lengths

   ============  ==================  =====================================================
   Reset         Minimum low time    Made of
   ============  ==================  =====================================================
   core_rst_n    16 core_clk cycles  synchronizer 2, early stage 1, logic stage 1, slice
                                     port and distribution stages 2, clock gate latch 1,
                                     deepest pipeline cleared while in reset 8, margin 1
   reg_rst_n     4 reg_clk cycles    synchronizer 2, logic stage 1, request flop 1
   ============  ==================  =====================================================

7.3 Scan
--------

The design has full scan with chains per clock domain: two chains in every
slice (``scan_in[2s+1:2s]`` of the top reach slice ``s``), one chain for the
top's core_clk registers (``scan_in[8]``) and one for its reg_clk registers
(``scan_in[9]``). Chains are stitched by location. Lockup latches sit where a
chain crosses from one clock or level to another.

8 Registers
===========

The register port uses a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` once the access is done (read data valid on ``reg_rdata``), the
master drops ``reg_req`` and the block drops ``reg_ack``. The registers live
in the core domain. Addresses not listed read as zero and ignore writes, and
are acknowledged.

.. table:: Register map

   =========  ================  ======  =========  ========================================
   Address    Name              Access  Reset      Fields
   =========  ================  ======  =========  ========================================
   0x00       ID                RO      0x49524301 Block identifier and revision
   0x04       CARRIER_ENABLE    RW      0x0        [3:0] carrier enables, applied at each
                                                   carrier's next slot start
   0x08       LOAD              RW      0x0040     [15:0] diagonal load, fraction of Dmax
                                                   in units of 2^-16
   0x0C       FLOOR             RW      0x0010     [15:0] pivot floor, fraction of Dmax in
                                                   units of 2^-16
   0x10       SINR_FLOOR        RW      0x0001     [15:0] SINR floor, 6 fraction bits
   0x14       STATUS            RO/W1C  0x0        [3:0] slice busy (RO), [7:4] slice error,
                                                   sticky, write 1 to clear; [11:8] enables
                                                   in force (RO)
   0x20+4c    CARRIER_RBS[c]    RW      273        [8:0] bandwidth of carrier c in RBs;
                                                   writes are clamped to 1 to 273
   0x30+4c    DROPPED[c]        RO      0x0        [31:0] words dropped for carrier c,
                                                   wrapping
   =========  ================  ======  =========  ========================================

A write to STATUS that clears an error bit in the same cycle in which the slice
reports a new error leaves the bit set.
