Run 35: an earlier clock for the lookup registers, at the tree stage
===================================================================

Every failing class of runs 30 and 31 is launched by the D0 command registers of
``u_core.u_command_intake``, whose clock arrives about 30 ps after the capture registers' (run 31:
launch 336.2 ps, capture 282 to 292 ps at SS). ``cts_early_registers`` (flow/backend_settings.tcl,
empty by default) names registers whose leaves hang on their tap's net instead of a local buffer,
one buffer earlier, and the balance leaves their sinks out.

Both variants build the tree of d7be3af's flow on run 30's scan database (RTL 8061d12) up to the
balance (``CTS_TREE_ONLY``) and are read by ``flow/clock_levels.tcl`` at SS in FAST with the M6
wire value for every clock wire (see run 33), two threads each.

.. list-table:: Tree stage at SS, with the 5% derate (ps)
   :header-rows: 1

   * - variant
     - leaves moved
     - lookup registers' clock (late)
     - latest sink
     - earliest sink (early)
     - skew
   * - as the flow
     - 0
     - 329.1 to 341.5
     - 353.6
     - 278.0
     - 75.7
   * - ``u_core.u_command_intake.*`` early
     - 14
     - 306.4 to 320.7
     - 355.8
     - 265.1
     - 90.7

The lookup registers' clock comes 21 to 23 ps earlier, but their 61 sinks become the earliest of
the tree and the skew grows by 15 ps, against a limit that the tree already misses. Only about
13 ps of advance would stay above the earliest sink. The option stays off. A useful form would
move these leaves and give them a slower master, so that they land at the tree's earliest arrival
and no earlier. The port registers' skew check (the registers at ports near their mean arrival)
was not run on this variant.
