Run 26: the second round's slew target for nets of many sinks, on run 25's block
================================================================================

Trial 1 takes run 25's first-round block (``5_7_eco_route.odb`` and its extraction, hard links of
run 25's files in a working copy) through the stages of ff8de55 from the second ECO round on
(``make finish`` with those inputs held old, 8 threads, beside run 25's views and sign-off). The
only change against run 25 is the second round's slew target for nets of 32 sinks or more: 240 ps
(the limit less 25%) where run 25 used 288 ps for every net (``runs/25_release.rst``, section The
slew miss). It is not a clean build.

Second round's slew step
------------------------

FF alone, test inputs held: 812 pins over the targets (240 ps on nets of 32 sinks or more, 288 ps
on the others; 33 pins between the two on smaller nets left out), against run 25's 271 over
288 ps. Three rounds of upsizing resized 45 drivers (31, 7 and 7); the split then put 101
``BUFx6f`` on 34 nets (run 25: 21 on 9 nets), among them ``net44495`` (92 of its 103 sinks in 6
groups). It then read 64 pins over the limit, all on the tie net of the return-crossing macro's
write mask, as run 25 did.

The round's repair then read FAST setup +10.2 ps at SS and hold 10.0 ps at FF on its estimates, as
in run 25, with no delay buffer ahead of a clock gate and none for SHIFT hold.

Results after the reroute
-------------------------

The full reroute took 58.3 minutes at 8 threads (beside run 25's sign-off for its first 35) and
ended with 0 violations. The swaps after it read FAST setup -22.5 ps at SS (run 25: -16.4 ps).

Final ECO: the FF slew step read 64 pins over its 310.4 ps target with the test inputs held, all
on the write-mask tie net, and swapped nothing (run 25: 95 pins, 31 of them on ``net44495``, and
29 still over the target after the swap). The SS step swapped one driver (``wire44500``,
``BUFx4f`` to SLVT, for 6 SE pins of ``u_core.u_reorder.u_commit_gate`` clones); the TT step
none. The skew step kept 44 swaps in its first pass (setup -22.5 to -5.4 ps) and 3 in its second
(+0.4 ps), and none in its third: 27 capture registers to SLVT and 17 clock buffers from SLVT to
LVT (14) or RVT (3) (leaf ``BUFx5``, local and H-tree ``BUFx6f``, ``BUFx8``, ``BUFx16f`` and
``BUFx24``), with
hold at 3.2 ps at FF and 4.8 ps at TT at the end. No swap was taken back for SHIFT hold.

.. image:: images/route_26.png
   :width: 600

Routed wires of trial 1's ``6_final.odb`` (``make route-image``).

Sign-off of the layout checks
-----------------------------

There was no time for a whole sign-off run before this record: ``signoff run signoff/dqp.toml -j 8
--only slack,electrical,clocks,routing,parasitics,corners`` on trial 1's ``6_final.odb`` and GDS
ended ``SIGNOFF PARTIAL dqp (not signed off): 6 passed``, with every other check not run (among
them drc, lvs, power, ir, gatesim and the RTL checks, which the trial's inputs do not change but
which were not run on its files). Views, the switchover set and the own checks were not made, but for the physical check (Not
done, below).

.. list-table::
   :header-rows: 1

   * - item
     - run 25 (same first-round block, ECO of 92fe3b9)
     - trial 1 (ECO of ff8de55)
   * - setup FAST at SS, TT, FF (ps)
     - 0.3, 119.5, 173.9
     - 0.4, 120.2, 174.5
   * - setup SLOW at SS (ps)
     - 79.1
     - 82.9
   * - hold FAST at FF, SS, TT (ps)
     - 4.9, 13.9, 7.5
     - 3.2, 9.0, 4.8
   * - hold SHIFT at SS (ps)
     - 3.1
     - 3.3
   * - worst slew (ns, limit 0.32)
     - 0.325 at FF, 24 pins over
     - 0.304 at SS (``u_core.u_reorder.u_commit_gate.u_cell_clone4/SE``), 0.2805 at TT and 0.2867 at
       FF (``_146086_/C1``); none over
   * - clock slew at TT, port-register skew FAST SS
     - 59.1 ps, 19.3 ps
     - 59.1 ps, 19.8 ps
   * - wire, router violations
     - 1,046,728 um, 0
     - 1,048,005 um, 0

So on run 25's block the lower target for nets of 32 sinks or more removes the slew miss, with the
largest FF slew 33 ps under the limit, and the final ECO still meets setup at SS.

Not done
--------

- Trial 1 is not a clean build and its sign-off is partial (six checks). Release 1.1 needs one
  clean ``make signoff`` of ff8de55 or later.
- The core tree: ``scripts/physical_targets.sh`` on trial 1's ``6_final.odb`` with a SPEF from
  ``flow/extract.tcl`` (the commands that the views use; the views were not made) fails at SS
  only, as in run 25: 363.7 ps and 94.5 ps in FAST (362.1 and 94.9 in SLOW) against 350 and 80,
  346.4 and 63.0 ps without the derate; TT (292.9, 77.7) and FF (257.1, 70.1) pass. Its skew step
  took four H-tree level-2 buffers from SLVT to LVT (``clock_htree_2_39`` and ``_45``, ``BUFx8``;
  ``clock_htree_2_50``, ``BUFx24``; ``clock_htree_2_12``, ``BUFx16f``), where run 25's took the
  first two.
- Hold at FF ends at 3.2 ps, against 4.9 ps in run 25: the final ECO's floor is 2 ps.
