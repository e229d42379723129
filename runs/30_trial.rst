Run 30: trial build of the changes after release 1.1
====================================================

Run 30 is one ``make signoff SIGNOFF_THREADS=11`` in a copy of the working tree at bd12876 (RTL
8061d12: the line cache's D2 decode and the second event register; the core tree with second
drivers for its two upper H levels and at most six local buffers a tap; the balance with the
switch's leg muxes cut; estimates on routes with fitted layer values; the ECO repair without pin
swaps; the skew step held to the tree's limits). It is a trial, not a release: detailed routing
still ran in the global route's session, the testbench in the copy was a version before de8b9ac
(the bench is not an input of the layout), and before its final ECO the copy took 2687db1's
``flow/eco_final.tcl`` and ``flow/backend_settings.tcl`` (the tree balance, six tree servers). It
started at 23:27 beside other work (the repeatability routes of run 32 until 00:15, tree-stage
trials, CI and run 36 at four threads).

Stages
------

.. list-table:: FAST setup at SS through the stages (ps), run 30 against run 27
   :header-rows: 1

   * - stage
     - run 30
     - run 27
   * - synthesis, cells
     - 101,685
     - 101,667
   * - placement, after repair (ideal clocks)
     - +0.2
     - -9.2
   * - tree stage, after repair (placement estimate)
     - -34.1
     - -39.3
   * - global route, after repair (fitted estimates in run 30, the platform's in run 27)
     - -118.5, TNS -35,448
     - -97.4, TNS -14,264
   * - routed, extracted
     - -122.0, TNS -11,950
     - -132.3, TNS -28,424
   * - after the swaps on the routed block
     - -77.2, TNS -869 (28 endpoints)
     - -42.0, TNS -3,513 (204 endpoints)
   * - first ECO round's repair (its view)
     - -63.6
     - 0.0
   * - after the first round's reroute, extracted
     - -60.5, TNS -187
     - -20.1, TNS -816
   * - second ECO round's repair (its view)
     - -52.2, TNS -79
     - +10.0
   * - after the second round's reroute, extracted
     - -52.6, TNS -79
     - -29.9, TNS -879
   * - swaps after the second round
     - -52.6, TNS -79
     - -29.9, TNS -657

The second round's repair read its block within 0.4 ps of the extraction after its reroute
(-52.2 against -52.6 ps), where run 27's read 40 ps optimistic (+10.0 against -29.9 ps): without
pin swaps the repair's view of the nets it changes holds (run 34).

From the routed block on, the worst path of run 30 is one path of the reorder buffer:
``u_core.u_reorder.rob_stage_reg[1]`` to ``u_core.u_reorder.ra_phase_reg[3]``, through the retire
queue select and the queue table's retire read, with 13 wire buffers before its logic. The
repair could not buffer it further (RSZ-0075 on its drivers) and, without pin swaps, did not
move it. Everything else is much better than in run 27: 28 endpoints failed after the swaps
against 204.

At global route the endpoint classes (``scripts/endpoint_classes.tcl``, fitted estimates) read:

.. list-table:: Classes at global route, run 30 (ps)
   :header-rows: 1

   * - class
     - endpoints under +25 ps
     - worst
   * - a to e, line cache (now the D2 registers ``d2_*``)
     - 11
     - -54.9 to -76.6
   * - f, g, event bits and command status
     - 4
     - -17.3
   * - h, extension tracker
     - 330
     - -45.7
   * - i, queue table
     - 203
     - -81.5
   * - j, other (reorder ``ra_phase`` worst)
     - 315
     - -111.8

The line cache's D1 paths now end in registers with 53 to 93 ps after the hit decision, but their
data paths are still 886 to 908 ps long: the predecode wire from ``lookup_low_reg`` and the 256:1
read take about 830 ps. So the D2 decode moved the select out of D1 and the rest of the cycle is
the table read itself.

Core tree
---------

.. list-table:: Core tree at SS in FAST, extracted, check-physical (ps, with the 5% derate; without it in brackets)
   :header-rows: 1

   * - block
     - run 30
     - run 27
   * - routed (``5_5_route``)
     - 345.9, 87.1 (329.4, 57.0)
     - 363.5, 94.5

.. list-table:: Core tree before the final ECO (after both ECO rounds), read by the final ECO's six tree servers (ps, with the derate)
   :header-rows: 1

   * - corner
     - FAST
     - SLOW
   * - SS
     - 346.0, 87.0
     - 344.5, 87.5
   * - TT
     - 279.1, 70.0
     - 277.9, 70.4
   * - FF
     - 244.2, 60.8
     - 243.2, 61.2

The second H drivers and the tap limit took 17.6 ps off the routed tree's insertion, which is now
within 350 ps in both modes at every corner, and 7.4 ps off its skew, which misses 80 ps at SS
only. The earliest sink (``events_reg[0]``) sits behind an early
tap, local buffer and leaf; the tree balance of run 37 takes the skew to 78.3 ps on this block.

Final ECO
---------

The build's own final ECO was stopped: with six tree servers, the loop that started them
overwrote the session's mode, so the skew step read SLOW's constraints (its report said ``mode
SLOW`` and +33.1 ps). The fix is in the flow; the final ECO's skew step was run again on the
block's ``5_10_eco_slew.odb`` with the second round's SPEF, as the flow runs it, two threads a
session.

.. list-table:: Final ECO's skew step on run 30's block, run again (ps; tree figures with the derate)
   :header-rows: 1

   * - step
     - FAST setup at SS
     - tree FAST SS
     - tree SLOW SS
     - tree FAST TT
     - tree SLOW TT
     - tree FAST FF
     - tree SLOW FF
   * - start
     - -52.6
     - 346.0, 87.0
     - 344.5, 87.5
     - 279.1, 70.0
     - 277.9, 70.4
     - 244.2, 60.8
     - 243.2, 61.2
   * - after the tree balance (87 swaps in two rounds)
     - -52.6
     - 346.0, 78.4
     - 344.5, 78.9
     - 279.1, 64.0
     - 277.9, 64.4
     - 244.2, 56.9
     - 243.2, 57.3
   * - after the skew step (5 swaps, one pass)
     - -32.0 (TNS -45.1)
     - 346.0, 78.4
     - 344.5, 78.9
     - 279.1, 64.0
     - 277.9, 64.4
     - 244.2, 56.9
     - 243.2, 57.3

The tree balance brought the core tree within 350 ps and 80 ps in both modes at every corner, as
the tree servers read it (the method of check-physical). The skew step then made
``ra_phase_reg[3]`` SLVT and three clock buffers above it one flavor slower (``clock_leaf_231``,
``clock_local_87``, ``clock_htree_2_50``), all inside the tree's limits, and ended at -32.0 ps on
the same reorder path; no further swap helped. Hold read 7.2 ps at FF and 11.8 ps at TT at the
end. The block was not finished, so no sign-off was run on it.

``scripts/physical_targets.sh`` (check-physical) on the skew step's database with the second
round's SPEF read the same figures: FAST at SS 346.0 ps and 78.4 ps (329.5 and 47.8 ps without
the derate), SLOW at SS 344.5 and 78.9 ps (328.1 and 48.5 ps), FAST at TT 279.1 and 64.0 ps, FAST
at FF 244.2 and 56.9 ps, SLOW at TT 277.9 and 64.4 ps, SLOW at FF 243.2 and 57.3 ps, all PASS;
SLVT 11.3% of cells. This is the first block on which the core
tree meets both limits at SS, and it does so with the plan's nominal targets (333 ps, 48 ps) met
to within 0.5 ps, so without margin.
