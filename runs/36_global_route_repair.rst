Run 36: setup repair at global route toward a 24 ps margin
=========================================================

Each class should reach about +24 ps at SS at global route, so that no later step has to buy
setup with the tree. The flow repairs setup at global route on the worst 5% of the failing
endpoints with no margin. We ran the global route stage (``flow/route.tcl`` of 8a16bf2) once more
on run 30's SHIFT hold database at four threads, with the repair on every failing endpoint
(``-repair_tns 100``) toward a margin of 24 ps (``-setup_margin 24``). The estimates take the
fitted layer values of run 34.

.. list-table:: FAST setup at SS after the repair at global route (fitted estimates)
   :header-rows: 1

   * - repair
     - worst slack (ps)
     - TNS (ps)
     - endpoints still failing
     - resized, buffers
     - repair time
   * - the flow's (5%, no margin), run 30
     - -118.5
     - -35,448
     - 754
     - 1,796, 43
     - about 4 min at 11 threads
   * - every endpoint, 24 ps margin
     - -128.5 (against the margin, so -104.5)
     - -22,081 (against the margin)
     - 748
     - 4,045, 158
     - 45 min at 4 threads

Both start from the same -216.1 ps. The full repair took TNS down by a third but left the worst
endpoint where it was, ``u_core.u_reorder.ra_phase_reg[3]`` from ``u_reorder.rob_stage_reg[1]``,
whose path is 13 wire buffers long before its logic. The worst classes at global route in run 30
are set by such wires and by the queue table's read, not by gates that repair can size, so repair
effort alone does not reach the margin. The stage's hold repair was not waited for, and the run
was stopped there.
