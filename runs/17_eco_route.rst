Run 17: routed ECO with a full reroute
======================================

Run 17 takes run 16's swap database through the routed ECO stage (``5_7``, ``flow/eco.tcl``) and
then fill, GDS, views, the own checks, the switchover set and a full ``signoff run -j 8 --record``.
The repair session is the one described in ``runs/16_eco.rst``. Its detailed route is the second
attempt there: every net's wires were removed and all 114,257 nets were routed again from the
guides of the incremental global route. That route ended with 0 violations after 73 minutes at 6
threads (51,878 violations after the first iteration, 10,034 after the second, 4 and then 0 at the
end). The chain now takes this stage (``ECO_ROUTE=1``). Commits: the flow of af71233, run with ``ECO_ROUTE=1`` (now the default);
the sign-off run read the pending list of e3437c0.

.. image:: images/route_17.png
   :width: 600

The picture shows the routed wires of run 17's ``6_final.odb`` (``make route-image``).

Sign-off (``build/signoff/dqp17``)
----------------------------------

``SIGNOFF OPEN dqp (not signed off): 26 passed; open: slack, electrical`` (1,909 s at 8 cores;
``runs/signoff.csv`` holds this run's figures). Routing, DRC, LVS, IR drop (1.92% and 1.75%),
clocks (slew 59.5 ps at TT, port register skew 31.0 ps), power (89.6 mW) and every source check
pass, and hold is met in every mode and corner.

.. list-table:: Run 16 against run 17
   :header-rows: 1

   * - item
     - run 16
     - run 17
   * - setup FAST at SS
     - -90.9 ps, 375 endpoints, TNS -6.68 ns
     - -80.1 ps, 360 endpoints, TNS -6.54 ns
   * - hold FAST and SLOW at FF
     - -0.3 and -0.5 ps
     - met
   * - hold SHIFT at FF
     - -2.4 ps; output hold -29.7 ps at ``scan_out[15]``
     - met
   * - slew
     - 235 pins, worst 0.464 ns
     - 35 pins, worst 0.380 ns (``place24050/A``)
   * - cells, utilization
     - 113,497, 56.9%
     - 113,629, 56.9%
   * - core tree at SS, FAST (extracted)
     - 444.8 ps, skew 108.8 ps
     - 446.3 ps, skew 108.7 ps

Setup by class after the ECO, from ``timing/FAST/SS/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - reorder buffer
     - 88
     - -80.1 ps
   * - input ports
     - 211
     - -47.0 ps
   * - line cache
     - 49
     - -45.0 ps
   * - clock gate enables
     - 7
     - -11.4 ps
   * - other, walkers, queue table
     - 5
     - -8.1 ps

The repair estimated -42.7 ps on global-route parasitics for the changed nets, and the extracted
block reads -80.1 ps. The worst path still runs through ``place28137`` (30 loads): the repair put
``wire42151`` (BUFx16f) on the net, but the far branch is now driven by ``place28135``, a BUFx2 of
the L flavor that takes 199.6 ps at SS into a long wire. A second round on the extracted block
would see it; there was no time for one in this run, since each full reroute takes over an hour.
The input port class is the port budget against a clock gate clone clocked about 90 ps ahead of
the registers' mean (``rsp_ready`` to ``u_core.u_response.g_buffer[0].u_gate.u_cell_clone1/ENA``).

The slew misses left are no longer on the test enable nets alone (run 16's 235 SE pins are
repaired); the worst are inputs of the repair's own buffers on routed nets.

Own checks: switchover set PASS (44 of 44), scan shift PASS (16 chains), four-state reset PASS,
views PASS, physical FAIL (core tree 446.3 ps and 108.7 ps of skew at SS, 359.9 and 86.7 at TT,
315.7 and 76.2 at FF in FAST; utilization 56.9%; SLVT 11.6%).
