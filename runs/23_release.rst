Run 23: clean-checkout build of the final-ECO flow
==================================================

Run 23 is one ``make signoff SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record`` in a fresh clone of
0c655a6 (flow of b589d75 with run 22's final ECO, RTL 2b34a87), with an empty build folder, no
lock folder beside the clone and nothing else running on the machine. It was started once and
not touched until it ended (3 h 56 min from start to the last line). It is the first
clean-checkout build of the flow that run 22 signed off on run 21's block. It ended::

    SIGNOFF FAIL dqp (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` failed: sign-off failed, and of the own checks ``check-physical`` failed as in
runs 21 and 22. So release 1.1 is not marked. Both sign-off misses are small (FAST setup -1.3 ps at
SS on 4 of 35,992 endpoints; slew 0.3322 ns against 0.32 ns at FF on 30 pins), and both come from
the final ECO's readings in sessions with several corners loaded, which differ from sign-off's
reading of one corner a session (below).

.. image:: images/route_23.png
   :width: 600

Routed wires of run 23's ``6_final.odb`` (``make route-image``).

Repeatability
-------------

Each stage's output was compared with run 21's (the same flow up to stage 5_9; MD5 of the files):

- byte-identical: the synthesized netlist, floorplan, grid, global and detailed placement, scan,
  tree (``5_2_cts_tree.odb``, ``5_2_cts.odb``), SHIFT hold, and the global route's guides
  (``5_4_route.guide``);
- different from detailed routing on: ``5_4_global_route.odb`` differs although its guides are the
  same, and the detailed router's first iteration already ends with other counts (42,462 against
  42,499 violations). Both runs ended with 0 violations and the same wire length to 0.01%
  (1,046,868 against 1,046,955 um after the first routing).

So at 11 threads this flow does not repeat from detailed routing on, and each clean build gives
another routed block. The machine also ran faster than in run 21 (detailed routing 31 against 41
minutes of elapsed time for the same guides).

.. list-table:: Stage times at 11 threads (minutes)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 1.5, 0.3, 1.3, 12.6
   * - scan, clock tree, SHIFT hold
     - 1.9, 19.1, 1.6
   * - global and detailed routing
     - 58.7
   * - extraction and swaps
     - 1.1 and 2.0
   * - first ECO round: SHIFT list, repair, full reroute
     - 1.1, 3.7, 36.5
   * - second ECO round: repair, SHIFT list and buffers, full reroute
     - 4.7, 1.2 and 1.9, 36.3
   * - extraction and swaps after the second round
     - 1.1 and 1.7
   * - final ECO: slew, skew, SHIFT check
     - 1.7, 6.6, 1.2
   * - finish, GDS, pictures, views (three at a time)
     - 1.1, 0.2, 0.1, 14.9 (sum of the seven sessions)
   * - sign-off beside the own checks and the switchover set
     - about 30

Setup through the stages
------------------------

.. list-table:: FAST setup at SS (ps) as each stage read it
   :header-rows: 1

   * - stage
     - run 21
     - run 23
   * - swaps on the routed block (5_6)
     - -42.3
     - -45.6
   * - first round's repair, on estimates
     - -11.2
     - -20.1
   * - second round's repair, on estimates
     - 8.3
     - 10.1
   * - swaps after the second round (5_9)
     - -19.7
     - -20.1
   * - final ECO, skew step
     - +1.9 (run 22)
     - -1.3
   * - sign-off
     - +1.9 (run 22)
     - -1.3

Final ECO
---------

Slew step: 2 drivers to SLVT (``wire44530``, ``BUFx24``, for 13 SE pins of queue-table clock gate
clones; ``wire44524``, ``BUFx16f``, for 22 pins, ``_112502_/B`` and others). Its reading after the
swaps left 5 listed pins over the 310.4 ps target (worst 313.0 ps on ``u_cell_clone6/SE``) and
none of the 22 pins of ``wire44524``'s net.

Skew step: 39 swaps in two passes, FAST setup at SS -20.1 to -2.3 to -1.3 ps, TNS -475.3 to -2.9
ps, hold at FF 8.4 to 5.1 ps; the third pass kept nothing.

.. list-table:: Swaps of the skew step (``build/dqp/5_11_eco_swaps.txt``)
   :header-rows: 1

   * - cells
     - from
     - to
   * - 21 registers
     - ``SDFHx1`` LVT
     - SLVT
   * - 9 leaf buffers
     - ``BUFx5`` SLVT
     - LVT (8), RVT (1)
   * - 9 local and tap buffers
     - ``BUFx8``, ``BUFx24``, ``BUFx6f`` SLVT
     - LVT (8), RVT (1)

SHIFT step: no swap taken back; SHIFT hold at FF 5.0 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 22 (run 21's block)
     - run 23
   * - setup FAST at SS, TT, FF (ps)
     - 1.9, 121.5, 176.0
     - -1.3 (4 of 35,992 endpoints, TNS -2.9 ps), 116.6, 173.1
   * - setup SLOW at SS (ps)
     - 80.4
     - 79.2
   * - hold FAST at FF, SS, TT (ps)
     - 7.2, 22.0, 12.3
     - 6.4, 16.9, 9.5
   * - hold SHIFT at FF, SS, TT (ps)
     - 4.4 at FF
     - 5.0, 2.9, 7.0
   * - worst slew (ns, limit 0.32)
     - 0.3193 at FF, none over
     - 0.3322 at FF on ``_112502_/B``, 30 pins over (FAST, SLOW and SHIFT); 0.3155 at TT and
       0.313 at SS, none over
   * - clock slew at TT, port-register skew FAST SS
     - 59.0 ps, 19.8 ps
     - 59.1 ps, 19.4 ps
   * - power, IR drop VDD/VSS
     - 90.52 mW, 1.91/1.74%
     - 90.53 mW, 1.91/1.74%
   * - cells placed, SLVT share, utilization
     - 116,824, 11.0%, 58.1%
     - 116,840, 11.0%, 58.1%
   * - routing, DRC, LVS, gatesim, bench, mutants, coverage
     - pass
     - pass (0 router violations, 0 DRC violations; mutants 28 of 30 and 19 of 20; 99.37% of
       lines, 99.06% of branches)

The worst FAST path runs from ``u_core.u_command_intake.lookup_low_reg[15]`` to
``u_core.u_line_cache.pointer_address_reg[5]`` (the lookup class of runs 19 and 21): an all-SLVT
data path of 839 ps, its capture branch (tap ``clock_htree_2_50``, local ``clock_local_87``, leaf
``clock_leaf_257``) already one flavor slower.

Own checks: switchover set 44 of 44, scan shift, four-state reset, views, SDC read-back (FAST
setup 131.7 ps and hold 9.5 ps in both readings) and Liberty clock arcs pass.
``check-physical`` fails at SS only: the core tree reads 366.8 ps and 97.7 ps in FAST (365.1 and
98.2 in SLOW) against 350 and 80, and 349.3 and 66.1 ps without the derate; TT (293.4, 78.4) and FF
(257.6, 70.7) pass. The latest sink is ``u_core.u_extension_tracker.candidate_address_reg[30]``,
below ``clock_leaf_272`` and ``clock_local_77``, both of which the skew step took from SLVT to
LVT (run 22's swaps missed both extremes).

Causes of the two misses
------------------------

Read afterwards, in sessions of their own on run 23's databases (outside ``make``):

1. Setup. The skew step refused the swap that would have closed it: ``clock_leaf_257`` (or
   ``clock_local_87``) from LVT to RVT takes FAST setup at SS from -1.3 to +0.6 ps and TNS to 0,
   but the step read hold at FF at 2.3 ps (2.0 ps) on
   ``u_core.u_extension_tracker.g_entry[5].entry_queue_reg[3]`` to
   ``u_core.u_line_cache.pointer_write_done_reg/SI``, under its 5 ps floor. The step loads SS, TT
   and FF in one session. In a session with FF alone, on the same database with the same SPEF
   and the same swap, the worst hold into those registers reads 5.1 ps
   (``g_entry[0].entry_queue_reg[3]`` to ``pointer_address_reg[1]/SI``), at the floor. So the step's
   hold reading with three corners loaded is pessimistic by up to about 3 ps, and it stopped at
   -1.3 ps for that reason. The flow's own corner notes (``flow/open.tcl``) already say that a
   session with several corners mixes a generated clock's latency and reads hold at FF worse.
2. Slew. Sign-off reads ``_112502_/B`` at 332.2 ps at FF (262.0 ps early, 332.2 late), and a
   session with FF alone, on run 23's final database with the flow's own SPEF of the second round
   (``5_8_eco_route.spef``), reads the same 332.2 ps, with ``scan_enable`` held or free. The slew
   step loads SS and FF in one session; its reading after the swaps printed the SS values (313.0
   ps on ``u_cell_clone6/SE``, where sign-off has 313.0 at SS and 327.3 at FF) and did not list
   ``_112502_/B``. The driver of that net, ``wire44524``, is SLVT already, with 10 ps at its output:
   the slew at the far pins is the wire's, and no flavor swap reaches it. It needs a buffer, which
   needs routing.

Tried after the run and not kept
--------------------------------

A hold mend in the skew step (in a working copy, not in the flow): when a swap helps setup but
takes hold at FF under the floor, the launch register of the worst hold path goes one flavor
slower. On run 23's 5_10 database it kept two more swaps with two mends, and ended at -1.3 ps as
before: for ``clock_leaf_257`` the mend stopped at ``g_entry[0].entry_queue_reg[3]`` (LVT to RVT),
where the three-corner hold reading stayed at 3.8 ps. Given the FF-alone reading above, the mend
treats a symptom of the reading, so it was left out.

A hold step with FF alone (in a working copy, not in the flow): the skew step guarded hold at a
2 ps floor with its three corners loaded, and a new step with FAST at FF alone then took back
every swap on a path under 5 ps (launch and capture registers, the clock buffers above the capture
register), as the SHIFT step does. On run 23's 5_10 database the skew step reached +3.1 ps (45
swaps, TNS 0, hold 2.3 ps in its own reading); FF alone then read hold at 3.5 ps, and taking back
the 9 swaps on the paths under 5 ps brought hold to 7.4 ps and FAST setup at SS (a session of SS
alone) back to -18.9 ps. Taking back every swap of a path is too coarse once many swaps share the
capture branches, so this was left out too. It showed a fault in the SHIFT step as committed: it
read the swap list as Tcl lists, which drop the backslashes of escaped brackets in instance
names, so it never matched a swapped register with an index in its name (run 23's SHIFT hold at
FF was 5.0 ps, above its 2 ps floor, so nothing was missed there). The step now splits the lines
on blanks and stops on a name that the database does not hold (seen to stop on a list with one
made-up register name).

Not done
--------

- Release 1.1 is not marked: run 23 fails sign-off on slack and electrical. Run 22's database of
  run 21's block signed off, but a new clean build routes differently (above), and on run 23's
  block the final ECO ends short on both counts.
- Next fixes, from the causes above: judge hold at FF in a session with FF alone for each swap
  that the skew step keeps, not for a whole pass (taking back whole paths' swaps undid the gain
  above), for example by a second OpenROAD process with FF alone that the skew step asks per
  candidate, and judge slews in sessions of one corner in the slew step; nets whose slew is the wire's need a buffer before the last full reroute (the
  second round's slew margin for test enable nets) rather than a swap after it.
- ``signoff/pending`` lists both misses with these figures and causes, and the core tree as before.
