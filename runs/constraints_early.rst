.. ---------------------------------------------------------------------------
.. constraints_early.rst : first early sign-off of both levels' constraints
.. ---------------------------------------------------------------------------

======================================
Early sign-off of the constraints
======================================

Run
===

``signoff run --early`` on the top's synthesized netlist and on the slice's
floorplan database, each with a configuration that names the two modes
(``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``) and the
fakeram views, and includes the locked limits. The first runs used
configurations of the same content in the build area, before
``signoff/LEVEL.toml`` existed.

Top
===

The first run failed two checks:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 68 s
           fail reasons: 4 of 14 exceptions have no reason (a comment of three words
           or more right above or after it, or -comment): set_max_delay at
           constraints/irc_top.func.sdc:86, set_false_path at constraints/irc_top.func.sdc:87, ...
   FAIL  sdc          21 of 23 items passed, 70 s
           fail driver/func: core_clk, reg_clk: no set_driving_cell for both edges, min and max

One comment above a group of four exceptions covers only the first. Each
exception now carries its own comment, and both clock ports get the
``BUFx4_ASAP7_75t_R`` driver. The second run passed every check that an early
run makes (``SIGNOFF PARTIAL``: lock, sdc 23 of 23, constrained 12 of 12,
exceptions 3 of 3; 14 exceptions, 640 excepted endpoints, longest bound
0.943 ns).

Slice
=====

.. code-block:: text

   FAIL  sdc          12 of 22 items passed, 236 s
           fail read/func: constraints/irc_slice.func.sdc:63, ...: set_input_delay
           not allowed on output port 'in_ready'
           fail input_delay/func: cfg_floor[0], ... : no [[timing.port]] gives input_ns
           (the SDC has [0, 0.7073] ns as written at SS)

The input list took ``in_*``, which also matches the output ``in_ready``. It
now names the inputs one group at a time. The placement stage did not stop on
this warning, so ``read_constraints`` now fails on any warning that
``read_sdc`` gives, not only on names that match nothing
(``tests/cases/place_unmatched_port.tcl`` shows it stopping).

The remaining failures ask for ``[[timing.port]]`` entries, which the slice's
limits do not hold. The slice's configuration needs them for its own budgets
(25% of the period inside the slice, 75% outside):

.. table:: Port entries the slice configuration needs

   ========  =======  ================  ================  ==================  =======
   Name      Modes    input_ns          output_ns         driver              load_ff
   ========  =======  ================  ================  ==================  =======
   ``*``     func     [0.0, 0.70725]    [0.0, 0.70725]    BUFx4_ASAP7_75t_R   10
   ``*``     shift    [0.0, 4.0]        [0.0, 4.0]        BUFx4_ASAP7_75t_R   10
   ========  =======  ================  ================  ==================  =======

With these two entries added and the input list fixed, the slice's floorplan
passed every check that an early run makes (``SIGNOFF PARTIAL``: lock,
placement of the taps, sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3,
78,682 timed endpoints).

With the port entries now in ``signoff/irc_slice.toml``, ``make early``
passes the slice on its placed database (``SIGNOFF PARTIAL``: lock,
placement 2 of 2, sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3). The
top fails ``constrained`` on the four ``g_queue[N].u_outq.hub_data[255]``
registers, which the slice's Liberty cannot reach because the slice ties
``out_data[255]`` low (see ``top_place.rst``).

Not checked
===========

Slack, clock latencies and reference pins are judged only by a whole run.
The first two top runs had no Liberty view of the slice, so paths into and
out of the slices were judged only in the last one.
