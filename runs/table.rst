.. ---------------------------------------------------------------------------
.. table.rst : implementation runs
.. ---------------------------------------------------------------------------

======================================
Implementation runs
======================================

Every run that decided something is listed below with its record. Timing is
at SS in functional mode with ideal clocks. Hold is the worst hold slack with
ideal clocks, before any hold repair. Area is the standard-cell area with scan
flops at synthesis.

.. table:: Runs

   ======================  =========  ==================  =========  ========  =========  ==========  =====  ===========
   Record                  Level      Stage reached       WNS (ps)   TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)
   ======================  =========  ==================  =========  ========  =========  ==========  =====  ===========
   synth_sizing            both       synthesis           n/a        n/a       n/a        n/a         n/a    18,966
   slice_scan_enable       irc_slice  global placement,   n/a        n/a       n/a        n/a         n/a    20,513
                                      stopped after 36
                                      min
   constraints_early       both       early sign-off      n/a        n/a       n/a        n/a         n/a    n/a
   slice_place             irc_slice  placement           +0.3       0         -4.4       0           n/a    20,495
   top_place               irc_top    placement           +7.5       0         -4.0       not run     n/a    4,778
   ======================  =========  ==================  =========  ========  =========  ==========  =====  ===========
