.. ---------------------------------------------------------------------------
.. table.rst : implementation runs
.. ---------------------------------------------------------------------------

======================================
Implementation runs
======================================

Every run that decided something is listed below with its record. Timing is
at SS in functional mode, with ideal clocks up to placement and propagated
clocks from the clock tree on. Hold is the worst hold slack before any hold
repair (after the route stage's repair in the detailed-route rows of top_closure
and top_sram_clock),
or n/a where it was not read. Area is the standard-cell area with
scan flops at synthesis. Overflow and DRC count are those of global and
detailed routing.

.. table:: Runs

   ======================  =========  ==========================  =========  ========  ===========  ==========  ===========  ==========
   Record                  Level      Stage reached               WNS (ps)   TNS (ps)  Hold (ps)    Overflow    DRC          Area (um2)
   ======================  =========  ==========================  =========  ========  ===========  ==========  ===========  ==========
   synth_sizing            both       synthesis                   n/a        n/a       n/a          n/a         n/a          18,966
   slice_scan_enable       irc_slice  global placement, stopped   n/a        n/a       n/a          n/a         n/a          20,513
                                      after 36 min
   constraints_early       both       early sign-off              n/a        n/a       n/a          n/a         n/a          n/a
   slice_place             irc_slice  placement                   +0.3       0         -4.4         0           n/a          20,495
   top_place               irc_top    placement                   +7.5       0         -4.0         not run     n/a          4,778
   slice_route             irc_slice  clock tree                  -21.4      -33.1     n/a          n/a         n/a          20,495
   slice_route             irc_slice  global route at 0.25;       -17.3      -104.1    n/a          0           55,983       20,495
                                      detailed route killed for                                                 after 1
                                      memory                                                                    pass
   slice_route             irc_slice  global route, M2 0.55 and   -10.9      -43.7     n/a          0           n/a          20,495
                                      M3 0.40
   slot_level              irc_top    RTL, whole slots            n/a        n/a       n/a          n/a         n/a          n/a
   top_clock               irc_top    clock tree, setup repair    -107.9     -2,515    misses open  n/a         n/a          4,778
                                      only
   slice_route             irc_slice  detailed route, two passes  n/a        n/a       n/a          0           6,043        20,495
                                      (database lost)
   slice_signoff           irc_slice  first-pass route, fill,     -41.6      -2,280    -40.7 (FF)   0           41,218       20,893
                                      GDS, full sign-off                                                        router;
                                                                                                                829 deck
   top_route               irc_top    global route, 5 rounds      -314.7     -29,516   n/a          294,604     n/a          4,778
   top_route               irc_top    detailed route, first pass  n/a        n/a       n/a          294,604     940,554      4,778
   top_signoff             irc_top    full sign-off, killed for   -386.4     -83,970   -599.8 (SS)  294,604     940,554      4,778
                                      memory at the DRC results                                                 router; no
                                                                                                                deck
                                                                                                                verdict
   top_floorplan (v1)      irc_top    clock tree, second          -609.8     -4,078    -246.6       n/a         n/a          4,778
                                      floorplan
   top_floorplan (v2)      irc_top    clock tree; global route    -1,059.2   -53,947   n/a          328,140     n/a          4,778
                                      trials (1 round; 30                                           (1 round)
                                      stopped at 20)
   top_floorplan (v4)      irc_top    clock tree, bus registers   -564.8     -262,831  -300.2       369,656     n/a          4,778
                                      under their pins                                              (1 round,
                                                                                                    placement)
   top_layout              irc_top    global route, M8 open,      -670.3     -450,160  n/a          758         n/a          4,778
                                      repair on placement
                                      parasitics
   top_layout              irc_top    detailed route, seven       -962.3     -399,000  -410.1 (SS)  758         30 router;   4,778
                                      passes; fill, GDS, full                                                   1,254 deck
                                      sign-off
   top_closure             irc_top    clock tree, cells kept      -187.2     -1,304    -89 (SS)     n/a         n/a          4,778
                                      south past the SRAMs
   top_closure             irc_top    global route, hold          -179.1     -25,432   repaired     573         n/a          4,778
                                      repair, resistance-aware                 at SS
   top_closure             irc_top    detailed route, seven       -304.2     -25,390   -82.3 (SS),  573         333 router;  4,778
                                      passes; fill, GDS, full                          -77.4 (FF)               1,311 deck
                                      sign-off
   top_closure             irc_top    timing ECO (repair at SS,   -304.2     -25,212   n/a          64,435      n/a          4,778
                                      hold at FF), stopped at                                       (ECO GRT)
                                      its global route
   slice_signoff           irc_slice  rebuilt on a new machine:   -41.6      -2,280    -40.7 (FF)   0           41,218       20,893
   (top_sram_clock)                   same figures, sign-off                                                    router
   top_sram_clock          irc_top    clock tree, SRAM clock      -189.8     -1,272    n/a          n/a         n/a          4,778
                                      buffers two levels up
   top_sram_clock          irc_top    global route                -79.2      -3,968    repaired     500         n/a          4,778
                                                                                       at SS
   top_sram_clock          irc_top    detailed route, seven       -283.2     -12,220   -81.4 (SS),  500         304 router;  4,778
                                      passes; fill, GDS, full                          -70.4 (FF)               1,319 deck
                                      sign-off
   top_sram_clock          irc_top    trial: buffers over a       -125.6     -2,450    repaired     65          n/a          4,778
                                      slice to its nearer edge;                        at SS
                                      global route
   top_sram_clock          irc_top    trial: detailed route,      -173.7     -2,758    n/a          65          0 router     4,778
                                      seven passes; extracted,
                                      no sign-off
   handoff                 irc_top    hand-off views of rev A,    -280.6     n/a       -78.9 (SS)   n/a         n/a          4,778
                                      top timed on its SPEF
                                      without input drivers
   top_channel_hold        irc_top    two-corner hold, channel    -94.1      -3,477    repaired     76          n/a          4,778
                                      buffers, slice views with                        at SS, FF
                                      SPEF; global route                               5,584 buf. 
   top_channel_hold        irc_top    same, early leaves          -163.1     -10,164   repaired     36          n/a          4,778
                                      delayed; global route                            6,208 buf. 
   revb_trial              both       rev B repair session on     -2.0 /     n/a       -16.5 /      n/a         n/a          n/a
                                      rev A's databases, no       -109.7               +5.0 (FF)
                                      route (slice / top)
   slice_closure           irc_slice  two-corner hold, port       -67.0      -7,143    repaired     n/a         n/a          20,495
                                      loads, padding, tree                             at SS, FF
                                      repair; clock tree
   slice_closure           irc_slice  global route, repaired      -43.4      -1,867    -32.6 (SS),  0           n/a          20,495
                                                                                       -13.9 (FF)
   slice_closure           irc_slice  detailed route, first       -50.8      -2,643    n/a          0           42,807       20,495
                                      pass; fill, extraction                                                    router
   slice_rebuild           irc_slice  synthesis without seven     -43.3      -43.3     n/a          n/a         n/a          22,022
                                      and-or families; placement
   slice_rebuild           irc_slice  port leaves balanced;       -81.4      -10,489   repaired     n/a         n/a          22,022
                                      clock tree                                       at SS, FF
   slice_rebuild           irc_slice  global route, repaired      -49.8      -16,116   5,726 +      0           n/a          22,022
                                                                                       1,032 buf.
   slice_rebuild           irc_slice  detailed route, 64 passes   -40.9      -2,392    n/a          0           2 router     22,022
                                      in one call; extracted
   slice_rebuild           irc_top    top on the new slice        -199.3     -16,569   10,823 buf.  57          n/a          n/a
                                      views; global route                              (capped)
   slice_rebuild           irc_top    top on the old slice        -206.6     -6,718    8,483 buf.   328         n/a          n/a
                                      views; global route
   slice_trim              irc_slice  SRAM gap, split gated       -84.0      -5,001    repaired     n/a         n/a          22,022
                                      nets; clock tree                                 at SS, FF
   slice_trim              irc_slice  chain ends moved; global    -38.4      -3,878    5,050 +      0           n/a          22,022
                                      route, repaired                                  1,068 buf.
   slice_trim              irc_slice  detailed route, 5 passes    -34.0      -1,088    n/a          0           0 router     22,022
                                      in one call; extracted
   slice_trim              irc_slice  input-path trim; sign-off   -34.0      -665      -49.2        0           0 markers    22,022
   top_trunk               irc_top    designed clock trunk on     -296.7     -55,790   repaired     n/a         n/a          5,087
                                      the slice_trim views;                            at route
                                      clock tree                                       stage
   top_trunk               irc_top    input registers fixed at    -599.0     -137,385  n/a          n/a         n/a          5,087
                                      their pins (trial,
                                      dropped); clock tree
   top_trunk               irc_top    global route, repaired      -218.3     -32,839   8,518 buf.   1           n/a          5,087
   top_trunk               irc_top    detailed route, 9 passes    -290.6     -48,754   n/a          1           0 router     5,087
                                      in one call; extracted
   top_trunk               irc_top    sign-off                    -247.5     -45,410   -79.8        1           0 markers    5,087
   top_trunk               irc_top    rev B repair session on     -277.7     n/a       -84.8 (SS),  n/a         n/a          5,087
                                      this rev A, stopped at its  (start)              -70.1 (FF)
                                      buffer cap (RSZ-0060)                            at start
   top_m7_capacity         irc_top    M7 counted at 8 tracks a    -179.4     -20,108   repaired     0           n/a          5,087
                                      gcell over the slices                            at route
                                      (trial); global route                            stage
   slice_eco               irc_slice  timing ECO on the           +2.0       0         -60.6        n/a         n/a          22,022
                                      extracted route: chain                           before,
                                      swapped, repair; legalized                       +3.8 after
   slice_eco               irc_slice  route of the changed nets   n/a        n/a       n/a          n/a         623 router   22,022
                                      on rev A's wires (stalled,                                                (stalled)
                                      dropped)
   slice_eco               irc_slice  every signal net routed     -33.4      -517      -14.4        n/a         0 router     22,022
                                      again; extracted
   slice_eco               irc_slice  sign-off                    -32.4      -465      -13.3        n/a         0 markers    22,022
   slice_eco_trim          irc_slice  flavour trim, 8 chain       0.0        0         +1.1         n/a         n/a          22,022
                                      buffers off, clock driver
                                      copy; legalized (session)
   slice_eco_trim          irc_slice  route of the new nets on    -10.4      n/a       -8.9 (FF)    n/a         0 router     22,022
                                      the kept wires; extracted
   slice_eco_trim          irc_slice  flavour and leaf swaps on   +3.0       0         +2.0 (FF)    n/a         0 router     22,022
                                      the extraction (session)
   slice_eco_trim          irc_slice  sign-off: SIGNOFF PASS      +2.5       0         +0.4 (FF)    n/a         0 markers    22,022
   top_hub (trial 1)       irc_top    registered grant, M7        -210.1     -1,864    repaired     0           n/a          n/a
                                      count, tree split; global                        at route
                                      route on stand-in views                          stage
   top_hub (trial 3)       irc_top    and chain ports by their    -117.9     -17,135   -34.9 after  3           n/a          n/a
                                      slice, split in rounds;                          repair
                                      global route
   top_hub (trial 4)       irc_top    and divisor triple, drop    -71.7      -5,039    -20.3 after  0           n/a          n/a
                                      counters registered;                             repair
                                      global route
   slice_repeat            irc_slice  rebuilt from an empty       -38.4      -3,878    5,048 +      0           0 router     22,022
                                      folder; global route and                         1,068 buf.               after 4
                                      detailed route, same as                                                   passes
                                      slice_trim
   slice_fixed             irc_slice  fixed RTL from an empty     -27.9      -3,713    398 hold     0           0 router     22,074
                                      folder; global route,                            buf.; +6.2               after 7
                                      detailed route, ECO repair                       after ECO                passes
                                                                                       repair
   slice_fixed (10)        irc_slice  final database, mended      +2.6       0         +3.5         0           0 router     22,074
                                      trim; sign-off OPEN on                           (sign-off)               (ECO route)
                                      slew alone
   top_fixed (3)           irc_top    final views of slice_fixed  -125.1     -20,064   -98.0        9           0 router     n/a
                                      (10); global and detailed                        before ECO               after 12
                                      route, ECO repair                                repair                   passes
   slice_fixed (13)        irc_slice  ECO repair with net         -70.2;     n/a       +2.9 /       0           0 router     22,074
                                      splits, ECO route; final    +3.0                 -11.2 (SS /              after 7
                                      database after the trim     final                FF, ECO                  passes
                                                                                       route)
   slice_fixed (14)        irc_slice  trim with slew buffers;     +2.9       0         +3.3         0           0 router     22,074
                                      SIGNOFF PASS                                     (sign-off)               (trim)
   top_fixed (6)           irc_top    views of slice_fixed (14);  -73.8      -9,730    -78.9        35          0 router     n/a
                                      detailed route, ECO                              before ECO               after 21
                                      repair; stopped in ECO                           repair                   passes
                                      route
   ======================  =========  ==========================  =========  ========  ===========  ==========  ===========  ==========
