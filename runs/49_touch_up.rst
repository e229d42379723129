Run 49: the touch-up round on run 48's block
=============================================

Run 48's block failed sign-off on FAST setup at SS alone: -5.0 ps on 15 endpoints, all bits of
the tracker's handoff address slots 0 and 6, all through one wire of 62.5 ps over 96.6 um
(``net28391``, from ``place28390``'s driver ``place28391``, a BUFx12f of SLVT). The final ECO's
flavor swaps had nothing left: the capture-side clock swaps would have broken the core tree's skew
limit. The flow's extraction and sign-off read the block alike (-5.0 and -5.009 ps), so the
flow's own reading judges an ECO.

Trials in a clone
-----------------

All on run 48's ``5_11_eco.odb`` with the second round's SPEF (which its wires still match),
reading FAST at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - ``repair_timing -setup`` with the block's guides loaded (``global_route -start_incremental``), margin 5 ps
     - stopped at once with RSZ-0074 on ``net23210`` (its guides reach one of its seven pins)
   * - the same after a fresh global route of the block
     - RSZ-0074 on the same net
   * - the same with the net set dont_touch
     - RSZ-0074 on the same net
   * - placement estimates for changed nets, without the global route
     - the global router crashed inside the repair (signal 11 in ``getPinGridPositions``)
   * - sizing and flavor swaps alone (no buffering, no buffer removal)
     - 40 cells resized, worst slack unchanged at -5.0 ps; stopped before routing
   * - repeaters on wires of over 40 ps on paths under +5 ps: three (``net28391``, ``net33703``, ``net34355``)
     - after detailed routing of the changed nets (0 violations) and extraction: -1.4 ps on 2
       endpoints, ``u_core.u_notice_intake.read_low_reg[14]`` to ``notice_count_reg[11]``, whose
       path takes another load of ``net34355``, rerouted with its repeater (109.4 ps at
       ``place34354``)
   * - repeaters on wires of over 40 ps on failing paths alone: one (``net28391``)
     - +1.3 ps, TNS 0, 0 routing violations

The flow takes the last (commit 0792258): a repeater halfway along each wire of over 40 ps on the
failing paths at SS, a fresh global route for the guides of the changed nets, detailed routing
of the nets that lost their wires alone (every other net keeps the wires that the final ECO
judged), extraction and a FAST report (``5_12_eco_repeaters``, ``5_12_eco_route``,
``5_12_extract``, ``5_12_report``). The global route took 12 s and the detailed route 14 to 15
min at 14 threads.

The build
---------

Run 49 is ``make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record`` in the main checkout at
0792258, with run 48's stage outputs in the build folder. ``flow/eco.tcl`` changed only by the new
step and round, so its date was set back and make started at the touch-up round. It is not a
clean build.

The touch-up round's stages read as in the clone: one repeater (``eco_repeater_0`` at (102.2,
88.7) um, for ``place28390/A``), 0 routing violations after one attempt (17 min for the stage),
FAST at SS +1.3 ps, TNS 0, in the flow's report. Then finish, the views, the own checks, the
switchover set and ``signoff run`` ran as in run 48; the whole make took 1 h 24 min, beside a CI
run of 0792258 at low priority (22 of 22 steps passed).

Result
------

``SIGNOFF PASS dqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. ``make signoff`` ended without an error: every own check passed, and the switchover
set passed 44 of 44 cases (shortest pulse 444 ps).

.. list-table:: Worst slack by mode and corner in sign-off (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - FAST
     - 1.3
     - 116.1
     - 165.3
     - 15.0
     - 8.2
     - 3.7
   * - SLOW
     - 21.3
     - 194.3
     - 287.8
     - 15.0
     - 8.2
     - 3.7
   * - SHIFT
     - 2351.6
     - 2773.3
     - 3021.2
     - 6.4
     - 5.6
     - 2.4

The three worst FAST endpoints at SS: ``u_core.u_walker_pool.g_walker[0].u_walker.issue_last_reg``
(+1.3 ps, from ``candidate_low_reg[9]``), ``u_core.u_refill_scheduler.pick_queue_reg[3]`` (+1.6
ps) and ``u_core.u_notice_intake.notice_count_reg[11]`` (+1.7 ps). The handoff address bits that
failed in run 48 are no longer among them.

.. code-block:: text

    PASS  slack        54 of 54 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  mutants      2 of 2 items passed, 2295 s
    PASS  rtl          6 of 6 items passed, 2434 s
    SIGNOFF PASS dqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    physical: PASS SLVT 12.7% of cells (at most 32%), 15531 of 121916
    physical: PASS FAST SS insertion 346.5 ps (at most 350) at u_core.u_response.buffer_data_reg[509]/CLK, 16631 sinks, SPEF
    physical: PASS FAST SS skew 78.3 ps (at most 80), late 346.5 at u_core.u_response.buffer_data_reg[509]/CLK, early 268.2 at u_core.u_reorder.commit_address_reg[16]/CLK
    physical: PASS SLOW SS skew 78.8 ps (at most 80)
    scan-shift: PASS 16 chains, 1343 shifts, 4469 bits checked
    reset-x: PASS 30 checks over five reset steps, no unknown control output
    switchover-cases: PASS 44 cases

Sign-off's figures (``runs/signoff.csv``, written by this run): synthesis 105,564 cells, cell
area 16,913 um2, wire length 1.108 m, power 93.2 mW, sustained 0.511 and burst 1.000 dequeues
per cycle, setup +1.3 ps, hold +2.4 ps. The mutants item lists the same survivors as run 48
(#1, #4, #10 and #94). ``doc/switchover.rst`` was rewritten by this run's ``make switchover``.

The margin is small: FAST setup at SS has 1.3 ps, and the core tree's skew at SS has 1.7 ps in
FAST and 1.2 ps in SLOW. Detailed routing repeats from one input at a fixed thread count, but
this block came from a build stopped twice and continued from kept stage outputs, and a clean
``make signoff`` of 0792258 has not been run.

.. image:: images/route_49.png

The routed block (``flow/route_image.tcl`` on ``6_final.odb``, scaled to 700 pixels).
