Run 16: the ECO stages reworked on run 15's routed block
========================================================

Run 16 starts from run 15's ``5_5_route.odb`` (no stage before routing changed) and reruns what
follows with extraction in a session of its own (``flow/extract.tcl``): the threshold-voltage swap
stage, fill, GDS, views, the own checks, the switchover set and a full ``signoff run -j 6
--record``. Commits: af71233 for the flow; the sign-off run read the pending list of 45e4b12.
A routed ECO stage (``5_7``, ``flow/eco.tcl``) was built and run twice on the same block; it is not
in the chain for this run (``ECO_ROUTE=0``), for the reasons below. Run 17 (``runs/17_eco_route.rst``)
took the second attempt's result and put the stage into the chain.

.. image:: images/route_16.png
   :width: 600

The picture shows the routed wires of run 16's ``6_final.odb`` (``make route-image``).

What changed against run 15
---------------------------

- The swap stage reads the SPEF of ``5_5_route.odb`` from ``flow/extract.tcl`` (69 to 74 s) and no
  longer extracts in its own session. Its database keeps the router's wires as written: the final
  DEF has 213,465 patch rectangles and no stacked V1/V2 point without one (run 15: 38,274).
- The swap stage itself repeats run 15's figures: 3,470 cells to SLVT, SLVT 11.6%, FAST at SS
  -107.7 to -90.9 ps and TNS -33.1 to -6.7 ns (two-corner session), 140 to 147 s.

Sign-off (``build/signoff/dqp16a``)
-----------------------------------

Routing, LVS and DRC now pass; timing and slew are those of run 15, since the wires and cells are
the same. The pending rows ``dqp:ir`` and ``dqp:clocks`` were still in the list that this run
read, so ``ir`` and ``clocks`` print FAIL for a row with nothing under it; both checks pass
(IR 1.92% VDD and 1.75% VSS; clock slew 59.7 ps at TT, port register skew 30.9 ps) and the rows
are removed.

``SIGNOFF FAIL dqp (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical`` (2,173 s of
checks at 6 cores beside a detailed route; ``runs/signoff.csv`` holds this run's figures).

.. list-table:: Open sign-off items, run 16
   :header-rows: 1

   * - item
     - figure
   * - setup FAST at SS
     - -90.9 ps, 375 of 35,819 endpoints, TNS -6.68 ns (classes in runs/15_closure.rst)
   * - hold FAST and SLOW at FF
     - -0.3 and -0.5 ps at ``ntc_data[12]``
   * - hold SHIFT at FF
     - -2.4 ps at ``scan_in[5]``, output hold -29.7 ps at ``scan_out[15]``
   * - slew
     - 235 pins on the test enable nets, worst 0.464 ns against 0.32

Own checks: switchover set PASS (44 of 44, ``doc/switchover.rst``), scan shift PASS (16 chains),
four-state reset PASS, views PASS, physical FAIL (core tree 444.8 ps and 108.8 ps of skew at SS,
359.0 and 87.3 at TT, 314.8 and 76.7 at FF in FAST; utilization 56.9%).

Routed ECO, two attempts (not in the chain)
-------------------------------------------

The stage lists SHIFT hold misses in a session with FF alone (it reproduced sign-off's two:
``scan_out[15]`` -29.7 ps and ``scan_in[5]`` -2.4 ps; a session with SS and FF both loaded listed
ten, down to -25.6 ps on SI pins, since a generated clock's latency mixes the corners), then in a
FAST session repairs the test enable nets with ``scan_enable`` free (235 slew pins to 40, 62
buffers), setup (144 cells resized, 1 buffer), hold (64 buffers) and puts 5 delay buffers ahead of
the listed pins. After legalization with the old cells held, 250 nets lost their wires. At the
repair's estimates FAST setup went from -90.9 to -42.7 ps (TNS -3.0 ns) and hold to +5.2 ps; the
worst path left is ``rsp_ready`` into a response buffer clock gate's enable.

1. Old wires kept, changed nets routed from the incremental global route's guides: the router
   stopped with DRT-1231 (no access point at ``u_core.u_queue_table.g_entry[144].u_entry.rst_reg/SE``);
   with that cell's 5 nets unrouted it ran 64 iterations and ended at 4,348 violations (shorts
   and end-of-line spacing between new nets, such as the SHIFT delay chain's net with 94, and old
   wires), so no database came out.
2. Every net's wires removed (114,257 nets) and routed again from the guides, at 6 threads: the
   first iteration took 22 minutes to 51,878 violations and the second 17 minutes to 10,034; the
   route ended with 0 violations after 73 minutes and became run 17.

Hold buffers
------------

Tree stage 5,200, SHIFT hold stage 46, global route 365: 5,611 in all (run 13: 14,037).
