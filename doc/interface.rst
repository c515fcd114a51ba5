.. ---------------------------------------------------------------------------
.. interface.rst : Timis-IRC ports, registers and port timing
.. ---------------------------------------------------------------------------

==========================================
Timis-IRC interface
==========================================

1 Ports
=======

``irc_top`` has three functional ports. The channel estimator writes
residuals and channel estimates into the input port, the combiner reads
weights and SINR from the output port, and the register port configures the
carriers. All ``in_`` and ``out_`` ports are synchronous to ``core_clk``, and
all ``reg_`` ports to ``reg_clk``. The two clocks are asynchronous to each
other, and their periods are given in section 8.1 of the specification.

.. table:: irc_top ports

   ==================  =====  =========  ==================================================
   Port                Dir    Width      Description
   ==================  =====  =========  ==================================================
   core_clk            in     1          Core clock
   reg_clk             in     1          Register port clock
   core_rst_n          in     1          Core reset, active low, asynchronous assertion
   reg_rst_n           in     1          Register port reset, active low, asynchronous
                                         assertion
   in_valid            in     1          Input word valid
   in_ready            out    4          Ready, one bit per carrier, registered
   in_data             in     256        Residual or channel estimate vector
   in_carrier          in     2          Carrier of the word
   in_kind             in     1          0 residual, 1 channel estimate
   in_last             in     1          Last word of the carrier's slot
   out_valid           out    1          Output beat valid, registered
   out_ready           in     1          Combiner ready
   out_data            out    256        Eight weights, 16-bit I and Q
   out_exp             out    8          Signed weight exponent
   out_sinr            out    16         Layer SINR, unsigned, 6 fraction bits
   out_carrier         out    2          Carrier
   out_subband         out    5          Subband, 0 to 22
   out_tone            out    8          Tone within the subband, 0 to 143
   out_layer           out    2          Layer
   out_last            out    1          Last beat of the carrier's slot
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

The bit-exact content of every output beat is given by ``carrier_slot`` in
``model/irc_model.py``, which takes a slot's words and the slot's
``CARRIER_RBS``, ``LOAD``, ``FLOOR`` and ``SINR_FLOOR`` values.

2 Input port
============

2.1 Transfer
------------

A word is transferred on a rising ``core_clk`` edge at which ``in_valid`` and
``in_ready[in_carrier]`` are both high. Each bit ``in_ready[c]`` is a register
and does not depend on ``in_valid`` in the same cycle. A word offered while
the ready bit of its carrier is low is not taken, and the estimator may offer
a word of another carrier in the next cycle. A carrier that stalls therefore
never blocks another.

The word carries antenna ``a`` (0 to 7) in ``in_data[32a+31:32a]``, with the
signed 16-bit I part in the low half and the signed 16-bit Q part in the high
half.

2.2 Slot and word order
-----------------------

Each carrier receives its words in slots. A slot of carrier ``c`` starts with
the first word of ``c`` after a core reset or after a word of ``c`` with
``in_last`` high. With ``B`` the carrier's bandwidth in RBs (section 2.4), a
slot has ``60 B`` words in the order below.

.. table:: Words of one slot

   ======================  ==========================================  =======  =======
   Word index k            Content                                     in_kind  in_last
   ======================  ==========================================  =======  =======
   0 to 12 B - 1           Residual of tone k                          0        0
   12 B to 60 B - 2        Channel estimate of tone n and layer l,     1        0
                           where k = 12 B + 4 n + l
   60 B - 1                Channel estimate of tone 12 B - 1, layer 3  1        1
   ======================  ==========================================  =======  =======

Tones are numbered across the carrier, and tone ``n`` is tone ``n mod 144``
of subband ``floor(n / 144)``. The estimates therefore run subband by subband,
tone by tone, with layers 0 to 3 for every tone. Words of different carriers
may be interleaved in any way.

2.3 Word count check
--------------------

The slice of each carrier counts the words of its slot, and the count
decides. Words 0 to ``12 B - 1`` are taken as residuals and the slot ends
after word ``60 B - 1``, whatever ``in_kind`` and ``in_last`` say. The slice
compares both bits of every word with the values that the table of section
2.2 gives for its index. A disagreement on a word of carrier ``c`` sets bit
``c`` of the ``STATUS`` error field, which is sticky and is cleared by writing
1 to it.

A wrong ``in_kind`` has no further effect. A wrong ``in_last`` puts the end
of the slot at the input port at a different word from the end that the
slice counts, so the results of that carrier are not specified until the next
core reset. Words of a
disabled slot (section 2.4) are not checked.

2.4 Carrier enable and slot configuration
-----------------------------------------

The registers below are taken for each carrier at its slot start at the input
port, which is the cycle after the transfer of the slot's first word. The
value taken holds for the whole slot, and a later write applies from the
carrier's next slot.

.. table:: Values taken at the slot start

   ======================  =====================================================
   Register                Use for the slot
   ======================  =====================================================
   CARRIER_ENABLE[c]       1 processes the slot, 0 drops its words
   CARRIER_RBS[c]          Bandwidth ``B``, which sets the word count, the
                           subbands and the output tags
   LOAD                    Diagonal load of every subband of the slot
   FLOOR                   Pivot floor of every subband of the slot
   ======================  =====================================================

A write whose ``reg_ack`` rose before the transfer of the slot's first word
applies to that slot. A write whose ``reg_req`` rose after that transfer
applies from the next slot. Section 5 gives the case in between.

The words of a disabled slot are dropped and counted in ``DROPPED[c]``, which
wraps at 2^32. After the slot's first word, ``in_ready[c]`` can be low while
the last words of the carrier's previous slot wait for its slice. From the
first cycle in which it is high again, it stays high to the end of the slot.
A disabled slot gives no output beats. Its ``in_last`` still ends the slot,
so the enable is taken again at the carrier's next word. ``STATUS[11:8]``
shows the enable of each carrier's current or last slot.

``SINR_FLOOR`` is not taken at the slot start. The scaler applies the value
in force to each word as the word is scaled (section 5).

3 Output port
=============

3.1 Transfer and order
----------------------

``out_valid`` is a register. A beat is transferred on a rising ``core_clk``
edge at which ``out_valid`` and ``out_ready`` are both high. While
``out_ready`` is low, ``out_valid`` and every ``out_`` field hold their
values. The combiner may hold ``out_ready`` low for any time, and no beat is
lost.

A slot of ``B`` RBs gives ``48 B`` beats, one for each channel estimate word.
The beats of one carrier leave in the order of its estimate words, subband by
subband, tone by tone and layer by layer. The carriers are interleaved by a
round-robin arbiter over the four output queues. While ``out_ready`` stays
high, the output port carries at most one beat every 4 ``core_clk`` cycles.
After ``out_ready`` has been low, the next beat can follow in the next cycle,
and any ``n`` consecutive cycles carry at most ``ceil(n / 4) + 1`` beats.

3.2 Fields
----------

The fields of a beat are listed below. ``b`` is the number of RBs in the
beat's subband.

.. table:: Output beat fields

   ============  ==============================================================
   Port          Content
   ============  ==============================================================
   out_data      Eight weights, weight ``a`` (antenna 0 to 7) in
                 ``out_data[32a+31:32a]``, signed 16-bit I in the low half and
                 signed 16-bit Q in the high half
   out_exp       Signed 8-bit exponent of the beat. Each weight is
                 ``w = out_data field * 2^out_exp``
   out_sinr      Unsigned SINR with 6 fraction bits (``out_sinr / 64``),
                 saturated at 0xFFFF
   out_carrier   Carrier, 0 to 3
   out_subband   Subband, 0 to ``ceil(B / 12) - 1``
   out_tone      Tone within the subband, 0 to ``12 b - 1``
   out_layer     Layer, 0 to 3
   out_last      1 on the slot's last beat (last subband, last tone, layer 3)
   ============  ==============================================================

3.3 Zero beats
--------------

A beat has ``out_data``, ``out_exp`` and ``out_sinr`` all zero when the gain
mantissa of its slice word is zero (``g_mant`` = 0, an untransmitted layer)
or when its SINR after saturation is below ``SINR_FLOOR``. With
``SINR_FLOOR`` = 0 only the first condition applies. The tags are those of an
ordinary beat.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase request and acknowledge handshake on
``reg_clk``. The registers themselves are in the core domain.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` and holds all four until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack`` on the first rising ``reg_clk`` edge at which
   ``reg_req`` is low.

``reg_ack`` rises only while ``reg_req`` is high. ``reg_rdata`` is loaded on
the edge at which ``reg_ack`` rises and holds until the next acknowledge. A
read returns the register's value, and a write returns the value that the
register held before the write. The block takes a new request only after it
has seen the previous acknowledge fall in the core domain, so a request
raised at once after ``reg_ack`` falls waits (section 4.2). The master must
not raise ``reg_req`` again before ``reg_ack`` has fallen.

4.2 Timing
----------

The latencies below count rising ``reg_clk`` edges. They hold while the core
domain is out of reset and past its wait after a reset (section 6.1), and
provided that the ``reg_clk`` period is longer than four and at most 21
``core_clk`` periods (19.8 ns at the rated ``core_clk`` of 943 ps; the rated
``reg_clk`` of 10 ns is 10.6 periods). The same limits hold for the waits
after a core reset in sections 6.1 and 6.3, which count ``core_clk`` cycles.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low.

.. table:: Register port latencies

   =====================================  ============================================
   Event                                  Rising reg_clk edge
   =====================================  ============================================
   Request taken (edge T)                 First edge with ``reg_req`` high after the
                                          previous acknowledge was seen to fall
   Access performed in the core           Between edges T and T + 1
   ``reg_ack`` rises, reg_rdata loaded    T + 3
   ``reg_ack`` falls (edge F)             First edge with ``reg_req`` low
   Next request taken                     F + 3 at the earliest
   =====================================  ============================================

4.3 Register map
----------------

The registers are listed below. Only the addresses in the table are decoded,
and ``reg_addr`` is compared in full. Other addresses read as zero, ignore
writes and are acknowledged. Bits not listed read as zero and ignore writes,
and writes to read-only registers are ignored.

.. table:: Register map

   =========  ================  ======  ==========  ========================================
   Address    Name              Access  Reset       Fields
   =========  ================  ======  ==========  ========================================
   0x00       ID                RO      0x49524301  Block identifier and revision
   0x04       CARRIER_ENABLE    RW      0x0         [3:0] enable of carrier c at bit c
   0x08       LOAD              RW      0x0040      [15:0] diagonal load, fraction of Dmax
                                                    in units of 2^-16
   0x0C       FLOOR             RW      0x0010      [15:0] pivot floor, fraction of Dmax in
                                                    units of 2^-16
   0x10       SINR_FLOOR        RW      0x0001      [15:0] SINR floor, 6 fraction bits
   0x14       STATUS            RO/W1C  0x0         [3:0] slice busy (RO), [7:4] slice
                                                    error (W1C), [11:8] enable in force (RO)
   0x20+4c    CARRIER_RBS[c]    RW      0x111       [8:0] bandwidth of carrier c in RBs
   0x30+4c    DROPPED[c]        RO      0x0         [31:0] words dropped for carrier c
   =========  ================  ======  ==========  ========================================

A write to ``CARRIER_RBS[c]`` keeps ``reg_wdata[8:0]`` and clamps it to 1 to
273, so 0 gives 1 and 274 to 511 give 273 (0x111). A read returns the clamped
value. A write to ``STATUS`` clears the error bits that are 1 in
``reg_wdata[7:4]`` and leaves the other bits unchanged.

Bit ``c`` of the busy field is high while slice ``c`` receives or processes a
slot. Words in the output queue and the scaler are not included. With slice
``c`` idle, the bit rises at the 6th ``core_clk`` edge after the transfer of
the slot's first word and falls at the 4th edge after slice ``c`` has sent
the slot's last slice word to its output queue.

Bit ``c`` of the error field is set by the word count check of section 2.3
when slice ``c`` takes the word. This can be long after the word's transfer
but is before the last beat of the word's slot. Bit ``c`` of the enable field
is the enable of carrier ``c``'s current or last slot (section 2.4).

5 Concurrent events
===================

Where two events can meet on one register, carrier or shared resource, the
outcome is given below. "Order is free" means that either order can occur and
both results are correct.

.. table:: Outcome of concurrent events

   ==============================  ================================================================
   Events                          Outcome
   ==============================  ================================================================
   STATUS clear and new error      A write that clears error bit c in the cycle in which slice c
                                   reports a new error leaves the bit set
   DROPPED read and drop           Order is free. The value read lies between the number of
                                   dropped words transferred before ``reg_req`` rose and the
                                   number transferred before ``reg_ack`` rose (modulo 2^32)
   Write at a slot start           A write to CARRIER_ENABLE, CARRIER_RBS, LOAD or FLOOR that
                                   falls between the limits of section 2.4, in the cycle of a
                                   slot's first word. Order is free. The old or the new value
                                   applies to that slot, and the other to the next
   SINR_FLOOR write and beats      The new floor takes effect at one point in the beat sequence,
                                   with the old value before it and the new value after it. Beats
                                   transferred before ``reg_req`` rose lie before the point. At
                                   most five beats transferred after ``reg_ack`` rose lie before
                                   it, because the scaler holds at most five words
   Core reset in a transfer        The access may be performed before the reset and repeated
                                   after it. A write ends at the written value or the reset
                                   value, a read returns the value before or after the reset
   Register reset in a transfer    The access may or may not be performed, and its acknowledge
                                   is lost if it has not risen by the reset (section 6.1)
   Words of different carriers     Independent. Each carrier has its own ready bit, slot,
                                   word count, enable, configuration and counter
   Output queue port               The slice's writes and the arbiter's reads share one SRAM port
                                   per queue. Writes win and reads wait, and no data is lost
   ==============================  ================================================================

6 Resets
========

6.1 Timing at the ports
-----------------------

Edges are counted from the first rising edge of the port's clock after the
reset pin changes. A pin change inside the setup window of an edge can add
one edge. The events below apply to ``core_rst_n`` on ``core_clk`` and to
``reg_rst_n`` on ``reg_clk``.

.. table:: Reset timing at the ports

   ================================  ==================================================
   Signal or unit                    Behaviour
   ================================  ==================================================
   ``in_ready``, ``out_valid``       Low from the 3rd edge after core_rst_n falls.
                                     in_ready rises at the 5th edge after core_rst_n
                                     rises. out_valid rises with the next beat
   Core logic                        Reset at every edge from the 4th after the fall to
                                     the 3rd after the rise, and runs from the 4th
                                     edge after the rise
   Register access, core side        Not served from the 4th edge after core_rst_n
                                     falls. Served again from the 35th edge after
                                     core_rst_n rises, after a wait of 32 core_clk
                                     cycles, provided that the reg_clk period is
                                     within the limits of section 4.2
   ``reg_ack``                       Low from the 3rd reg_clk edge after reg_rst_n falls
   ``reg_rdata``                     0 from the 4th reg_clk edge after reg_rst_n falls
   Register port, reg_clk side       First request taken at the 6th reg_clk edge after
                                     reg_rst_n rises at the earliest
   ================================  ==================================================

``reg_ack`` never rises for an access served after a core reset has begun.
An acknowledge for an access served just before it can still rise on
``reg_ack`` up to three ``reg_clk`` cycles after ``core_rst_n`` falls. After
that, ``reg_ack`` does not rise until the core side serves again.

Words transferred at the input port after ``core_rst_n`` falls, up to the
edge at which ``in_ready`` is cleared, are discarded together with every word
and beat already inside the block. A core reset ends every slot in progress.
The estimator must restart each carrier's slot from its first word once
``in_ready`` rises, and each carrier's beats start again at subband 0, tone
0, layer 0 of its next slot.

6.2 Minimum reset lengths
-------------------------

The reset pins must stay low for the times below. Both resets are applied
after power-up. The core side performs only requests taken from ``reg_req``
after ``reg_rst_n`` has been applied, whatever the order of the two resets.

.. table:: Minimum reset lengths

   ============  ==================  =====================================================
   Reset         Minimum low time    Made of
   ============  ==================  =====================================================
   core_rst_n    16 core_clk cycles  synchronizer 2, early stage 1, logic stage 1, slice
                                     port and distribution stages 2, clock gate latch 1,
                                     deepest pipeline cleared while in reset 8, margin 1
   reg_rst_n     4 reg_clk cycles    synchronizer 2, logic stage 1, request flop 1
   ============  ==================  =====================================================

6.3 Effect of each reset
------------------------

Either reset may be applied alone. Its effect is given below.

.. table:: Effect of each reset

   ============  ==============================================  ===================================
   Reset         Clears                                          Leaves unchanged
   ============  ==============================================  ===================================
   core_rst_n    All four slices, the distributor with its       The reg_clk side of the register
                 slots, DROPPED counters and enables in force,   port. A request in flight stays
                 the output queues, the arbiter's tags, the      pending, is served at the 35th
                 scaler, and every register (reset values of     core_clk edge after core_rst_n
                 section 4.3)                                    rises, and reg_ack rises at the
                                                                 3rd reg_clk edge after that
                                                                 (reg_clk period as in section
                                                                 4.2)
   reg_rst_n     The reg_clk side of the register port. The      The core domain, every register
                 request is dropped, reg_ack is low and          and every slot
                 reg_rdata is 0
   ============  ==============================================  ===================================

7 Scan ports
============

With ``scan_en`` = 1 the block is in shift mode. Every scan flip-flop shifts
from its chain's ``scan_in`` bit towards its ``scan_out`` bit, and every clock
gate is open. The chains are allocated as below.

.. table:: Scan chains

   ========================  ====================================================
   scan_in, scan_out bits    Chain
   ========================  ====================================================
   [2s+1:2s], s = 0 to 3     Two chains of slice ``s`` (its scan_in[1:0])
   [8]                       Top registers on core_clk
   [9]                       Top registers on reg_clk
   ========================  ====================================================

The chains are inserted after synthesis. In RTL simulation every
``scan_out`` bit is 0.

8 Slice partition
=================

8.1 Slice ports
---------------

The ports of ``irc_slice`` are listed below. Every slice port is registered
next to its pin inside the slice. The slice takes every word presented with
``in_valid`` high, and ``in_ready`` tells the sender when to stop. A sender
that samples ``in_ready`` high at a rising edge may send a word at that edge
and at each of the next three edges, whatever ``in_ready`` does.

.. table:: irc_slice ports

   ==================  =====  =========  ==================================================
   Port                Dir    Width      Description
   ==================  =====  =========  ==================================================
   core_clk            in     1          Core clock
   core_rst_n          in     1          Synchronous reset from the top, active low, low
                                         for at least 16 core_clk cycles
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
   out_data            out    256        Slice word (section 8.2)
   cfg_rbs             in     9          Carrier bandwidth in RBs, sampled at the edge
                                         that takes the slot's first word
   cfg_load            in     16         Diagonal load fraction, sampled at the edge that
                                         takes the slot's first word
   cfg_floor           in     16         Pivot floor fraction, sampled at the edge that
                                         takes the slot's first word
   sts_busy            out    1          High from the 2nd edge after the edge that takes
                                         a slot's first word until the 3rd edge after
                                         out_valid rises with the slot's last slice word
   sts_error           out    1          High for one cycle for each word whose in_kind
                                         or in_last disagrees with the word count
   ==================  =====  =========  ==================================================

8.2 Slice word
--------------

The slice word is the content of one output queue entry. Its fields are
listed below.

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
