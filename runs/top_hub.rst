.. ---------------------------------------------------------------------------
.. top_hub.rst : top trials on the hub's paths, M7 count and chain ports
.. ---------------------------------------------------------------------------

==========================================================================
Top trials: arbiter grant, M7 count, chain ports and tree nets
==========================================================================

The top's sign-off (runs/top_trunk.rst) missed setup by 247.5 ps, held by
three classes at global route: the arbiter's select into the scaler
(-268.4 ps at 281 endpoints), the slices' chain ports in functional mode
(``scan_in[2]`` to ``u_slice1`` and ``scan_out[1]`` from ``u_slice0``) and
the input word into the distributor (-160.7 ps). It also missed clock slew
(147.8 ps at TT on a queue's gated head-register branch) and had 1,032 pins
over 150 ps on bus nets that the global router took round a south slice.
This record gives the changes made for each cause and the trial builds
that judged them up to global route.

1. Changes
==========

- **Registered arbiter grant** (RTL, design review C1, specification
  section 3.5). The arbiter chooses the next queue one cycle ahead, so the
  data and tag select and ``word_valid`` come from registers, and a
  queue's ``head_valid`` ends at the arbiter.
- **M7 over the slices** (flow/irc_top/route.tcl). The global router's
  count of M7 over a slice is corrected as measured in
  runs/top_m7_capacity.rst: M7 is doubled, and outside the slices five of
  every nine tracks are covered for the global route only.
- **Chain ports by their slice** (flow/irc_top/floorplan.tcl). The chain
  ports of ``u_slice0`` and ``u_slice2`` stand on the west edge and those
  of ``u_slice1`` on the notch's west edge, in the channel between the
  slice rows or just below ``u_slice2``, instead of in the south edge's
  control range. ``u_slice3``'s stay there, beside its own scan pins.
- **Top chain from the pin's end** (flow/irc_top/restitch.tcl). The first
  band of the top's own chain runs from the end nearest ``scan_in[8]``.
- **Tree nets** (flow/irc_top/clock.tcl). As in the slice, wide tree nets
  are split by halves into groups of at most six loads and tree buffers
  are sized up for a 50 ps sink slew.

2. Trial builds
===============

The trials ran the top's stages by hand, from its synthesis to global
route, on slice views written from the tree database of the slice's
rebuild (runs/slice_repeat.rst) with placement estimates and propagated
clocks. The abstract has the final slice's outline and pins, but the
timing arcs are those of an unrouted slice, so every figure here is an
estimate for a trial, not a figure of the flow's build. The top itself was
synthesized again with the registered grant (28,356 cells, against 28,372).

- Trial 1: registered grant, M7 count, one round of the tree split, chain
  ports in the old places (8 threads).
- Trial 2: with the chain ports by their slice and the chain from the
  pin's end (4 threads).
- Trial 3: as trial 2, with the tree split in rounds (8 threads). Its
  placement equals trial 2's in every figure, so the placer gives the same
  result at 4 and at 8 threads.
- Trial 4: as trial 3, with the scaler's divisor triple formed from the
  divisor register and the dropped-word counters' enable registered
  (design review C2 and C3; 28,552 cells at synthesis), 4 threads.

WNS and TNS in ps at SS, functional mode. The record's column is the
build of runs/top_trunk.rst and runs/top_m7_capacity.rst.

.. table:: Top stages, trials against the last build

   ==========================  ================  ================  ================  ================  ================
   Stage                       top_trunk         Trial 1           Trial 2           Trial 3           Trial 4
   ==========================  ================  ================  ================  ================  ================
   Placement                   -243.0 / -28,873  -425.6 / -1,768   -74.0 / -3,131    -74.0 / -3,131    -172.6 / -10,350
   Tree, repaired              -296.7 / -55,790  -401.8 / -3,079   -74.4 / -1,702    -72.3 / -1,527    -214.5 / -18,787
   Route stage repair          -269.9 / -52,331  -257.7 / -1,379   -49.3 / -516      -49.3 / -705      -170.3 / -10,159
   Global route                -218.3 / -32,839  -210.1 / -1,864   -103.7 / -22,210  -117.9 / -17,135  -71.7 / -5,039
   Overflow                    1                 0                 2                 3                 0
   Wirelength (um)             1,409,653         1,259,493         1,400,564         1,392,751         1,321,307
   Hold buffers                8,518             8,649             6,921             6,469             8,852
   Pins over 150 ps            968 (950 ps)      244 (347.4 ps)    198 (482.5 ps)    173 (298.7 ps)    169 (371.0 ps)
   Hold at global route        n/a               -12.8             -32.4             -34.9             -20.3
   ==========================  ================  ================  ================  ================  ================

Trial 3 took 6.2, 7.9 and 10.1 minutes for placement, tree and route
stage at 8 threads, with 4.6 GB at peak; trial 4 took 13.7, 15.3 and
19.7 minutes at 4 threads beside the slice's detailed route.

3. What the trials show
=======================

The arbiter's select class is gone from every trial's worst paths. What
is left of the grant's paths ends at the scaler's ``divisor_triple``
registers: the grant selects the queue's word, which crosses the hub
through five wire buffers, and the divisor's triple is then formed by a
14-bit adder in the same cycle (-117.9 ps in trial 3).

The chain ports by their slice took the worst path at placement from
-425.6 ps (``scan_out[1]`` from ``u_slice0``, 845 ps of slew over the south
slice) to -74.0 ps, and no chain port is on the trials' worst lists after
that. The top's own chain from the pin's end took ``scan_in[8]`` to the
first queue register (-243.1 ps at the tree in trial 1) off the list.

The M7 count held the slew misses at 173 to 244, against 968 in the last
build, and no path of a slice's bus is among the twenty worst at global
route. Global-route overflow stayed at 0 to 3. Where the bus nets were
routed was not measured again.

Trials 2 and 3 read setup at global route 54 and 69 ps worse than after
their route stage's repair, where trial 1 read it 48 ps better, and their
route is 10% longer. The placements differ from global placement on
(trial 1 -467.6 / -74,414 ps, trials 2 and 3 -652.3 / -98,997 ps), so the
chain ports moved more than their own nets; which cells took the longer
routes was not read. In trials 2 and 3 the worst classes at global route
are:

.. code-block:: text

   -117.9  u_arb.grant -> u_scale.g_divider[].divisor_triple[]
   -100.6  u_dist.g_carrier[0].u_fifo.write_data[] -> u_dist.g_carrier[].u_fifo.entry[]
    -96.4  u_dist.g_carrier[3].drop_pending -> dropped[]
    -86.2  u_scale.mult_lane -> u_scale.g_multiplier[].value[]
    -83.6  in_data[] -> u_dist.g_carrier[0].u_fifo.write_data[]

The distributor's input word register (``write_data``) feeds the entries
of all four carriers' FIFOs along the hub, and the dropped-word counters
carry over 32 bits in one cycle.

The two classes at the top of that list were then taken out of their
cycle (design review C2 and C3), and trial 4 was built with them. Its
placement came out worse (-172.6 ps, the grant's select tree into the
scaler's lane registers with a 235.5 ps wire at 710.9 ps of slew), but its
global route read -71.7 ps (TNS -5,039 ps) with no overflow, and neither
the divisor triple nor a dropped-word counter is on its worst list. What
is left there lies inside the scaler and at its inputs:

.. code-block:: text

   -71.7  u_scale.g_multiplier[].value[] -> u_scale.product_low[]
   -71.2  u_scale.product_high[] / product_low[] -> u_scale.g_buffer[].weights[]
   -70.9  u_scale.operand_q[] -> u_scale.product_low[]
   -64.2  u_scale.tones[] -> u_scale.gain_low[]
          g_queue[].u_outq.head_data[] -> u_scale.g_lane[].x[]

The trials move by 50 to 100 ps at placement and at global route with
changes that touch a few nets (the chain ports) or a few hundred cells
(C2 and C3), because nothing holds the hub's datapath in place: the queue
words, the arbiter's select and the scaler land where global placement
puts them. A region for the arbiter's multiplexers and the scaler between
the queues, or the queue words registered before the multiplexer, is the
next change to try.

4. Tree
=======

The tree stage was run again on trial 2's placement for each form of the
split, and a probe session read the clock-pin slews at TT on placement
estimates:

.. table:: Tree slews at TT on trial 2's placement

   ================================  ========================  ==========================
   Split                             Register and SRAM clock   Tree buffer inputs
                                     pins
   ================================  ========================  ==========================
   None (sizing only)                305.4 ps, 157 over 60     not read
   One round                         94.1 ps, 6 over 60        559.4 ps, 19 over 150
   Up to three rounds                94.1 ps, 6 over 60        139.3 ps, 0 over 150
   ================================  ========================  ==========================

One round hung each copy on its driver's input net, which then reached
270 um with 11 loads (``clknet_1_0_1_g_queue[1].u_outq.head_clk``, BUFx24).
The second round splits those nets, and a third found none. The six pins
over 60 ps are queue SRAM clock pins (94.1 ps at
``g_queue[3].u_outq.u_sram.u_ram/clk``).

5. Not run
==========

No trial was routed in detail, extracted or signed off, and the views were
not the final slice's. The M7 count still waits for a detailed route that
shows the hub's M7 carrying its guides (runs/top_m7_capacity.rst). The
scaler's classes and the distributor's FIFO fan-out of section 3 were not
fixed. Hold was repaired at the route stage
as before, and its figure at global route (-34.9 ps in trial 3) was not
read by path.
