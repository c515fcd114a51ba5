.. ---------------------------------------------------------------------------
.. slice_route.rst : slice clock tree, global and detailed routing
.. ---------------------------------------------------------------------------

=====================================
Slice clock tree and routing
=====================================

The placed slice (``make place-slice``, WNS -0.2 ps with ideal clocks) went
through ``make cts-slice`` and ``make route-slice`` at eight threads. Figures
are at SS, functional mode, with placement or global-route parasitics.

Clock tree
==========

The first tree put the four SRAMs behind the leaves of gated lane and
sequencer clocks, which is functionally wrong (an SRAM would stop with its
neighbour's gate). The macro clock pins are now taken off before
``clock_tree_synthesis`` and joined after it to the nearest buffer below
their own clock net. On ``core_clk`` that net only feeds clock gates, and the
nearest such buffer was 116 to 200 um away, so each SRAM has a buffer of its
own beside its pin. The registers sit behind clock gates and reach a mean
latency of 400 ps while the SRAM pins came in at 230 ps, which left the
address and data paths into the banks at -155 ps. The clock stage therefore
adds delay buffers ahead of each SRAM buffer until the pin is within 25 ps of
the registers' mean.

.. table:: SRAM clock pins after balancing (log of ``4_cts``)

   =====================  =============  ============
   SRAM                   Delay buffers  Latency (ps)
   =====================  =============  ============
   u_factor_bank          7              390.7
   u_cov_bank             7              405.0
   u_buffer_a             0              446.8
   u_buffer_b             0              455.2
   =====================  =============  ============

``report_clock_skew`` then gave 313 to 458 ps of latency (144 ps of skew
between the FIFO and the buffer SRAM). Repair after the tree inserted 2,021
hold buffers in the functional mode and 54 in the shift mode.

.. table:: Setup after each stage

   ================================  =========  ===========
   Stage                             WNS (ps)   TNS (ps)
   ================================  =========  ===========
   Tree, before repair               -99.2      -15,211
   Tree, repaired                    -21.4      -33.1
   Global route, before repair       -45.3      -11,674
   Global route, repaired            -17.3      -104.1
   Second global route (M2 0.55,     -40.3      -9,694
   M3 0.40, M4 to M6 0.15)
   Second global route, repaired     -10.9      -43.7
   ================================  =========  ===========

The worst path after the tree runs from a lane register to ``scan_out[1]``,
the end of chain 1, which meets the port budget of a quarter period only
with the chain's last flop near the port. Global route finished without
overflow at a layer adjustment of 0.25 on M2 to M6.

Detailed route
==============

The first attempt stopped at once: ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509). Detailed routing is now a stage of its
own that starts from the saved global route. Its first iteration took 50
minutes at eight threads and left 55,983 violations, two thirds of them on
M2, as the router's summary shows:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   3703      0    776      0    272
   Metal Spacing      244      0   1378      0   3685      0    347
   Recheck             17      0   7726      0   5337      0   1401
   Short                0      1   5131    154    836     39    423
   eolKeepOut           0      0  19596      0   2622      0   1145

The second pass was killed by the kernel for memory at 44 GB (the machine has
47 GB). Global route now keeps more of M2 and M3 free, which also met timing
better after repair, and detailed routing runs at six threads.

The second detailed route, from the global route with more room on M2 and
M3, left 41,218 violations after its first pass (55,983 before), still
mostly end-of-line keep-outs on M2 among the cell pins. The pass took 50
minutes at six threads and peaked near 40 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   2145      0    335      0    240
   Metal Spacing      293      0    829      0   2638      0    660
   Recheck             10      0   6878      0   4379      0   1421
   Short                0      2   2361     55    255     19    846
   eolKeepOut           0      0  14484      0   1114      0   1077

Its later passes were still running when the run was ended, so the slice has
no routed database yet. The M2 markers sit among the pins of dense rows; the
next attempt should pad the cells that crowd M2 pin access or spread them
(cell padding at detailed placement) rather than only reserve more of M2 in
global route.

The third detailed route restarted from the same global route with a
budget of two passes (``-droute_end_iter 1``) at six threads. The first
pass again left 41,218 violations (58 minutes, pin access 13 minutes
before it); the second pass took 76 minutes, peaked at 44 GB and left
6,043:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Corner Spacing       0      1      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    194      0     36      0      7
   EOL                  0    431      0     62      0    100      0      3      0
   Metal Spacing       76    100      0   1101      0    106      0      2      0
   Recheck              2    331      0    324      0     54      0      1      0
   Short                0    184      4     27      1    121      1      4      0
   eolKeepOut           0   2121      0    235      0    402      0     12      0

That database was lost: the stage's Tcl file was edited (a comment) while
the stage ran, OpenROAD reads its script as it goes, and the command after
``detailed_route`` was read from the shifted file and failed
(``Ambiguous command name "e"``) before ``write_db``. Stage scripts are not
touched while their stage runs.

The fourth detailed route runs the first pass only (``drt_end_iter 0``, at
twelve threads), so that fill, GDS, the views and the sign-off run can
follow in the same session; its violations are the slice's DRC figure until
a route with more passes replaces it. The second pass above shows what one
more pass gains (41,218 to 6,043).
