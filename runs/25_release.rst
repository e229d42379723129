Run 25: clean-checkout build of the one-corner ECO flow
=======================================================

Run 25 is one ``make signoff SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record`` in a fresh clone of
92fe3b9 (flow of b96c769: the final ECO on sessions of one corner, and the second ECO round's test
enable slew repair in a session of FF alone; RTL 2b34a87), with an empty build folder and no lock
folder beside the clone. It was started once and not touched until it ended, 4 h 16 min from
start to the last line. It had the machine alone up to the second round's extraction; from there
on, readings of its stage outputs (two threads) and, from its final ECO on, trial 1 below (eight
threads) ran beside it. It ended::

    SIGNOFF FAIL dqp (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` failed: sign-off failed on slew at FF alone, and of the own checks
``check-physical`` failed at SS as in runs 21 to 24. So release 1.1 is not marked. FAST setup is
met in this clean build for the first time (+0.3 ps at SS); the one miss is 24 pins at 0.325 ns
against 0.32 ns at FF, all on one net that the second round's reroute moved from under its slew
target to over the limit (below).

.. image:: images/route_25.png
   :width: 600

Routed wires of run 25's ``6_final.odb`` (``make route-image``).

Repeatability
-------------

Each stage's output was compared with run 23's (MD5 of the files) as it appeared. Byte-identical:
the synthesized netlist, floorplan, grid, global and detailed placement, scan, tree, SHIFT hold
and the global route's guides (``5_4_route.guide``). Different from detailed routing on, as
between runs 21 and 23: the detailed router's first iteration ended with 54,380 violations where
run 23's ended with 54,333, and both ended with none. So run 25's routed block is a third one,
after runs 21 and 23, and the second round and the final ECO of b96c769 met it for the first time.

.. list-table:: Stage times at 11 threads (minutes)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 1.5, 0.3, 1.2, 10.9
   * - scan, clock tree, SHIFT hold
     - 1.6, 17.4, 1.6
   * - global and detailed routing
     - 61.9
   * - extraction and swaps
     - 1.3 and 1.8
   * - first ECO round: SHIFT list, repair, full reroute
     - 1.2, 4.1, 39.0
   * - second ECO round: FF slew step, repair, SHIFT list and buffers, full reroute
     - 2.4, 3.7, 1.1 and 2.0, 38.5
   * - extraction and swaps after the second round
     - 1.3 and 1.8
   * - final ECO: slew at FF, SS and TT, skew, SHIFT check
     - 1.3, 1.4, 1.4, 4.9, 1.2
   * - finish, GDS, pictures, views (three at a time)
     - 1.1, 0.3, 0.1, 14.9 (sum of the nine sessions)
   * - sign-off beside the own checks and the switchover set
     - about 42 (``mutants`` last, at 41.4 min; trial 1 beside it)

Setup through the stages
------------------------

.. list-table:: FAST setup at SS (ps) as each stage read it
   :header-rows: 1

   * - stage
     - run 23
     - run 25
   * - swaps on the routed block (5_6)
     - -45.6
     - -45.0
   * - first round's repair, on estimates
     - -20.1
     - -12.5
   * - second round's repair, on estimates
     - 10.1
     - 10.2
   * - swaps after the second round (5_9)
     - -20.1
     - -16.4
   * - final ECO, skew step (SS alone)
     - -1.3 (SS and FF loaded)
     - +0.3
   * - sign-off
     - -1.3
     - +0.3 (0.319 ps, ``u_core.u_extension_tracker.pick_queue_reg[3]`` to a queue table clock
       gate's enable)

The skew step kept 29 swaps in its first pass and none in its second: 17 capture registers
(``SDFHx1`` LVT to SLVT, 15 of them line cache bank address and pointer registers) and 12 clock
buffers one flavor slower (7 leaf ``BUFx5``, 4 local and H-tree ``BUFx8``, 1 local ``BUFx24``,
SLVT to LVT). Its FF and TT servers read hold at 4.9 and 7.5 ps at the end, which sign-off read
as 4.9 and 7.5 ps. No swap was taken back for SHIFT hold.

The slew miss
-------------

The second round's slew step (FF alone, test inputs held) read 271 pins over its target of
288 ps (the limit less 10%), resized 11 drivers in three rounds and split 9 nets behind 21
``BUFx6f``; it then read 64 pins over the limit, all on the tie net of a return-crossing macro's
write mask, which sign-off does not time. Net ``net44495`` was not among those it took: its worst
pin read 280.9 ps in that session, on the first round's extracted wires.

``net44495`` has 103 sinks, the B inputs of AND3 and NAND2 cells within 20.4 x 13.0 um, behind a
``BUFx16f`` 12 to 19 um away whose output slew is about 11 ps; the slew at the sinks is the wire's.
The second round's full reroute gave the net 9,509 ohm of segment resistance where it had 9,053,
and 21.3 fF of wire where it had 19.9, and its worst pin went from 280.9 to 328.7 ps at FF. The
final ECO's FF slew step took its driver to SLVT, which left 325.0 ps, and sign-off read 0.325 ns
on 24 pins at FF in every mode (0.3064 ns at TT, where the limit is met).

How far the reroute moves nets of many sinks was measured on this run: FF alone, the first
round's routed block with its extraction against the second round's swapped block with its own,
every pin read over 150 ps, and the nets whose name and sink count are the same in both.

For each net, the pin that reads worst after the reroute gives the ratio of its slew after to its
slew before; nets whose pin read over 200 ps before are counted.

.. list-table:: Slew at FF after the second round's reroute over slew before it, worst pin of each net
   :header-rows: 1

   * - nets (worst pin over 200 ps before)
     - count
     - median
     - largest
   * - 32 sinks or more
     - 92
     - 0.97
     - 1.28 (``net35924``, 56 sinks: 205.2 to 263.0 ps)
   * - fewer than 32 sinks
     - 11
     - 1.00
     - 1.09

So the 10% target does not hold for nets of many sinks: ``net44495`` moved by 1.17, and six
other nets of 32 sinks or more by more than 1.10. The second round now repairs nets of 32 sinks
or more to the limit less 25% (240 ps; 307 ps after a move of 1.28) and the others to 288 ps as
before (ff8de55, ``flow/backend_settings.tcl``, section ECO2). Trial 1 ran that round and the
final ECO on this run's first-round block (``runs/26_wide_slew.rst``): slew 0.2867 ns at FF,
setup +0.4 ps at SS, in a partial sign-off of six checks.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 23
     - run 25
   * - setup FAST at SS, TT, FF (ps)
     - -1.3 (4 of 35,992 endpoints), 116.6, 173.1
     - 0.3, 119.5, 173.9
   * - setup SLOW at SS (ps)
     - 79.2
     - 79.1
   * - hold FAST at FF, SS, TT (ps)
     - 6.4, 16.9, 9.5
     - 4.9, 13.9, 7.5
   * - hold SHIFT at FF, SS, TT (ps)
     - 5.0, 2.9, 7.0
     - 4.9, 3.1, 7.2
   * - worst slew (ns, limit 0.32)
     - 0.3322 at FF, 30 pins over
     - 0.325 at FF on ``_112278_/B``, 24 pins over (FAST, SLOW and SHIFT); 0.3104 at SS
       (``u_core.u_reorder.u_commit_gate.u_cell_clone4/SE``) and 0.3064 at TT, none over
   * - clock slew at TT, port-register skew FAST SS
     - 59.1 ps, 19.4 ps
     - 59.1 ps, 19.3 ps
   * - power (clock, macros), IR drop VDD and VSS
     - 90.53 mW, 1.91% and 1.74%
     - 90.54 mW (13.66, 58.88), 1.91% and 1.74%
   * - cells placed, utilization, wire
     - 116,840, 58.1%, 1,046,930 um
     - 116,850, 58.1%, 1,046,728 um
   * - routing, DRC, LVS, gatesim, bench, mutants, coverage
     - pass
     - pass (0 router and 0 DRC violations; mutants 28 of 30 and 19 of 20; 99.37% of lines,
       99.06% of branches; sustained rate 0.511)

Own checks: switchover set 44 of 44 (shortest pulse 444 ps), scan shift (16 chains), four-state
reset (30 checks), views, SDC read-back (FAST setup 134.4 ps and hold 7.5 ps in both readings at
TT) and Liberty clock arcs (150 arcs) pass. ``check-physical`` fails at SS only: the core tree
reads 365.1 ps and 96.1 ps in FAST (363.4 and 96.6 in SLOW) against 350 and 80, 347.7 and 64.6 ps
without the derate; TT (294.3, 79.4) and FF (258.6, 71.8) pass.

``runs/signoff.csv`` and ``doc/switchover.rst`` are this run's, as ``make signoff`` wrote them.

Not done
--------

- Release 1.1 is not marked: this clean build fails sign-off on slew at FF.
- The change to the second round's slew target is tried only on this run's first-round block
  (trial 1), not in a clean build.
- The first ECO round's repair, the tree and the routing stages still read FF in sessions with SS
  loaded first.
- The core tree at SS (pending row ``physical``), as in runs 21 to 24.
