Run 32: detailed routing from one input, repeated
================================================

Runs 21, 23, 25, 27 and 28 gave byte-identical files through the global route's guides and a
different routed block each time. Their detailed routers' first iterations ended at 54,380
(run 25), 54,382 (run 27) and 54,346 (run 28) violations, and runs 25 and 27 already differed at
30% of that iteration (12,152 against 12,148). In those builds the detailed route ran in the same
session as the global route and its repairs.

We routed run 27's written global route (``5_4_global_route.odb`` with ``5_4_route.guide``) in
fresh sessions at 11 threads: read the database, read the guides, set the routing layers as the
flow does and run ``detailed_route`` for one or two iterations. Each route took 22 GB and 18 min an
iteration.

.. list-table:: Routes of one input at 11 threads
   :header-rows: 1

   * - route
     - address-space randomization
     - iterations
     - violations after iteration 0
     - violations after iteration 1
     - MD5 of the routed DEF and database
   * - r1
     - off (``setarch -R``)
     - 2
     - 54,070
     - 11,468
     - ``5a7d70f4...`` and ``8d54b14f...``
   * - r2
     - off
     - 2
     - 54,070
     - 11,468
     - the same as r1
   * - p0
     - on
     - 1
     - 54,070
     - -
     - not comparable (one iteration)

Every progress line of r1 and r2 is the same, and so are both files. p0, with randomization on,
printed the same progress lines as r1 and r2 through its one iteration. So routing from the
written files repeats, and randomization is not shown to matter there. What did not repeat was
the route in the global route's own session, whose earlier multi-threaded steps leave the process
in another state each time.

The flow now writes the global route and its guides in ``flow/route.tcl`` and routes them in
``flow/droute.tcl``, a session of its own, with randomization off as in r1 and r2 (stage
``5_5_route``). The ECO rounds' detailed routes already run in sessions of their own and now also
run with randomization off. Whether a whole clean build repeats is shown only by a second build
of one commit.

Not run: a full route of 64 iterations twice, a route at one thread, p0 beyond its first
iteration (a second route beside the trial build of run 30 would not have fit in memory), and a
repeat of the ECO rounds' routes.
