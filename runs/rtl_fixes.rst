.. ---------------------------------------------------------------------------
.. rtl_fixes.rst : factor bank port clash and register port at power-up
.. ---------------------------------------------------------------------------

=====================================================
Factor bank port clash and register port at power-up
=====================================================

Two faults of the frozen RTL were found by directed cases, fixed and given a
top bench run each (design review C4 and C5). Both layouts in
``build/`` were made before the fixes and are built again on the fixed RTL.

1 Factor bank port clash
========================

The covariance unit reads the partial sums of a chunk's first LANES entries
through the factor bank's single port while the last results of the chunk
before are still on their way to the same port. With four lanes the
results land 7 to 10 cycles after the tail pass of the chunk before starts,
and a chunk that starts back to back reads in cycles 3 to 6, so the two
never meet at full rate. A sweep that waited 1 to 7 cycles for its
chunk to fill put a read and a write in the same cycle: the port took the
read's address with the write enable, so the result went over another
entry's partial sum and the read returned nothing (commit f3d80ef).

The sweep's start now looks at the writes due in its next LANES cycles
(result register, tag pipeline and the next tag) and waits while any is
due. The top bench's ``late_chunk`` run holds residual 87 of an 11-RB slot
(the last of the second 44-tone chunk) back by 350 to 372 cycles after
residual 43:

.. table:: late_chunk, wrong beats and slot length by delay

   ============  ====================  ====================  ================
   Delay         Wrong beats before    Wrong beats after     Slot cycles,
   (cycles)                                                  before / after
   ============  ====================  ====================  ================
   350 to 357    0                     0                     10,918 / 10,918
   358           528                   0                     10,919 / 10,926
   359           843                   0                     10,920 / 10,926
   360           878                   0                     10,921 / 10,926
   361           979                   0                     10,922 / 10,926
   362           1,000                 0                     10,923 / 10,926
   363           937                   0                     10,924 / 10,926
   364           974                   0                     10,925 / 10,926
   365 to 372    0                     0                     10,926 to 10,933,
                                                             equal
   ============  ====================  ====================  ================

The wait costs the slot 1 to 7 cycles inside the clash window and nothing
outside it. The full-rate slot, the workload's subband cycles (11,226 in the
slice bench, 11,717 in the top bench) and every other bench run are
unchanged. A slice bench workload with the input idle in 88% of cycles (a
local plusarg, not committed) failed with 576 wrong words on two of twelve
seeds before the fix, with four port clashes counted in each; after it, 120
runs (seeds 1 to 40 at gaps of 87%, 88% and 89%) passed with no clash.

The other single-port memories were read for the same pattern and have
arbitration: the channel buffer halves (the covariance fill and sweep use
different halves, and the solver's fill yields to its load), the factor and
covariance banks in the solve phase (solver reads first, the factor unit by
grant) and the output queue SRAM (the write goes first, and a read that
loses pulls slice_ready down). The covariance unit's mutant proof
(``tests/proofs/cov_tag_valid``) holds on the fixed unit.

2 Register port at power-up
===========================

The reg_clk side's request flop and fields keep their power-up values until
its reset acts at the 4th reg_clk edge after ``reg_rst_n`` falls, while the
core side serves from the 35th core_clk edge after ``core_rst_n`` rises. A
reg_clk side that powered up with the request set could therefore have an
access performed that nobody requested (commit b55cab2).

The reg_clk side now keeps its handshake state in ``pending`` and sends the
core a flop of ``pending`` and ``reg_req``. Since ``reg_req`` stays low until
both resets are over, a power-up value of ``pending`` is never offered. The
offered flop's own power-up value lasts until the first reg_clk edge, so the
core side also waits, after its reset, for a change of a toggling reg_clk
heartbeat that it synchronizes. A request pending through a core reset alone
is still offered and is served at the 35th edge, since at a reg_clk period of
up to 20 ns the heartbeat changes within the 32-cycle wait.

The top bench's ``power_up`` run sets the reg_clk side to a pending write of
0x3625 to CARRIER_RBS[0] before the resets and applies both at their minimum
lengths, once together at 0.942 / 50.9 ns and once at the rated clocks with
``reg_rst_n`` only after the core's wait:

.. code-block:: text

   before  BENCH FAIL at 3286.268 ns: register 0x20 reads 0x00000025, expected 0x00000111
   before  BENCH FAIL at 678.218 ns: register 0x20 reads 0x00000025, expected 0x00000111
   after   BENCH PASS (both runs)

The run sets flops inside the design, which the sign-off's bench rules
forbid, so it is compiled only under ``POWER_UP_STATE`` (``tb/run_bench.sh``)
and runs in CI through that script, not in the sign-off's bench. Before the
fix it set the flops that existed then; ``pending`` and ``heartbeat`` were
added to it with the fix. The register unit bench (6 seeds) and the other
ten top bench runs pass.

3 Register port clock limits
============================

The register port's waits after a core reset count ``core_clk`` cycles,
so its ``reg_clk`` limit is stated in ``core_clk`` periods (Timis-IRC
interface, section 4.2: longer than four and at most 21, 19.8 ns at
943 ps). It was derived from ``rtl/irc_regs.sv``; no simulation at the
limit was run. Core edges are counted from ``core_rst_n``'s change, P is
the ``reg_clk`` period and C the ``core_clk`` period.

- Serve at the 35th edge. ``heartbeat_first`` takes the synchronized
  heartbeat at the 6th edge after the rise (the value sampled at the 4th);
  ``reg_clk_running`` is set two edges after the first sample that
  differs. With a ``reg_clk`` edge just before the 4th core edge, the next
  comes P later, so the serve stays at the 35th edge while
  4C + P + C (one synchronizer edge) + 2C <= 34C, that is P <= 27C.
  A longer period moves the serve, and from about 31C also ``reg_ack``.
- ``read_data`` steady under a late acknowledge. ``read_data`` changes only
  at a serve. An acknowledge served at the 3rd edge after the fall is
  cleared at the 4th, and the ``reg_clk`` side loads ``reg_rdata`` two
  ``reg_clk`` edges after the first edge that samples it, so by
  F + 4C + 2P, or F + 5C + 2P with the one edge that a pin change in a
  setup window adds at the fall. The next serve is the 35th edge after a
  rise 16 cycles later, F + 51C. So 5C + 2P < 51C, that is P < 23C.

The second bounds the limit. 21 periods leave four core_clk periods of
the two reg_clk periods on it and six periods on the first, and hold at
every core_clk period; at the rated clocks (943 ps and 10 ns) P is 10.6C.
The earlier limit of 20 ns is 21.2 periods at 943 ps but 33 at 600 ps,
past both bounds.

4 Not run
=========

The slice's layout, gate-level bench runs and equivalence on the fixed RTL
are in run record slice_fixed. The top's have not run on it. The register
port's new crossing
(``u_regs.heartbeat_reg``) is listed in both top configurations, and the
crossings check has not run on it.
