Run 27: release 1.1, clean-checkout build of the wide-net slew target
======================================================================

Run 27 is one ``make signoff SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record`` in a fresh clone of
a789f27 (flow of ff8de55: the second ECO round repairs the FF slew of nets of 32 sinks or more to
240 ps; RTL 2b34a87), with an empty build folder and no lock folder beside the clone. It was
started once and not touched until it ended, 4 h 07 min from start to the last line. Beside it
ran only readings of its stage outputs and three OpenROAD sessions of two threads (clock sink
readings on run 25's and run 27's final databases, and one physical check). It ended::

    SIGNOFF PASS dqp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

FAST, SLOW and SHIFT are signed off on this one routed database, and the switchover set on its
netlist passes 44 of 44 cases, so this run is release 1.1. ``make signoff`` itself exited with an
error, because of the own checks ``check-physical`` fails at SS, as in runs 21 to 26 (pending row
``physical``); the other own checks pass. The core tree at SS reads later than in run 25, and the
cause is the final ECO's useful skew (section Core tree below).

The same commit does not rebuild a signed-off block
---------------------------------------------------

Run 28 was the same command once more, in a fresh clone of 58f733a (flow and RTL as a789f27), with
an empty build folder and the lock folder beside the clone (``lock`` passes, 2 of 2), alone on the
machine, started once and not touched. It took 4 h 12 min and ended::

    SIGNOFF FAIL dqp (not signed off): 27 passed; failed: slack

FAST setup at SS was -0.19 ps on 1 of 35,992 endpoints, ``u_core.u_command_intake.lookup_low_reg[15]``
to ``u_core.u_line_cache.pointer_address_reg[5]`` (run 27's worst path too, at +4.0 ps). Every other
sign-off check passed, and so did the switchover set (44 of 44), scan, reset, views, SDC read-back
and Liberty arcs; the core tree read 380.1 ps and 110.9 ps at SS (362.0 and 78.6 ps without the
derate), and ``check-physical`` failed at SS as listed. The detailed router's first iteration ended
at 54,346 violations (run 27: 54,382), so run 28's routed block is a fifth one. FAST setup at SS
through the stages, run 28 against run 27:

.. list-table::
   :header-rows: 1

   * - step
     - run 28 (ps)
     - run 27 (ps)
   * - swaps on the routed block
     - -44.9
     - -42.0
   * - second ECO round's repair, on estimates
     - +10.2
     - +10.0
   * - same, after its full reroute
     - -34.6
     - -29.9
   * - swaps after the second round
     - -28.3
     - (see Setup through the stages)
   * - final ECO's skew step
     - -9.1 after 51 swaps, -0.2 after 7 more, then no swap
     - +4.0 after 72 swaps

So release 1.1 is run 27's database alone: the checkout gives another routed block in each clean
build, and the margin that the final ECO buys on one block (16.6 ps of the core tree's insertion
in run 27) does not reach zero on the next. Run 28's databases were not kept in this repository's
build folders; its figures above are those that its sign-off and stage logs printed.

.. image:: images/route_27.png
   :width: 600

Routed wires of run 27's ``6_final.odb`` (``make route-image``).

Repeatability
-------------

Each stage's output was compared with run 25's (MD5 of the files) as it appeared. Byte-identical:
the synthesized netlist, floorplan, grid, global and detailed placement, scan, tree, SHIFT hold
and the global route's guides (``5_4_route.guide``). Different from detailed routing on, as
between runs 21, 23 and 25: the detailed router's first iteration ended with 54,382 violations
where run 25's ended with 54,380, and both ended with none. So run 27's routed block is a fourth
one.

.. list-table:: Stage times at 11 threads (minutes)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 2.0, 0.3, 1.4, 12.9
   * - scan, clock tree, SHIFT hold
     - 2.3, 17.8, 1.7
   * - global and detailed routing
     - 64.9
   * - extraction and swaps
     - 1.1 and 1.8
   * - first ECO round: SHIFT list, repair, full reroute
     - 1.2, 3.8, 38.8
   * - second ECO round: FF slew step, repair, SHIFT list and buffers, full reroute
     - 2.5, 3.6, 1.1 and 1.9, 35.7
   * - extraction and swaps after the second round
     - 1.1 and 1.5
   * - final ECO: slew at FF, SS and TT, skew, SHIFT check
     - 1.2, 1.3, 1.2, 5.6, 1.2
   * - finish, GDS, pictures, views (three at a time)
     - 1.1, 0.2, 0.1, 5.3 (wall)
   * - sign-off beside the own checks and the switchover set
     - 30 (``routing`` last, at 29.9 min)

Slew
----

The second round's slew step (FF alone, test inputs held) resized drivers in three rounds and
split 31 nets behind 93 ``BUFx6f``, where run 25's split 9 behind 21 with the single 288 ps
target; it left 34 pins on nets of fewer than 32 sinks under their 288 ps target out. It then read
64 pins over the limit, all on the tie net of a return-crossing macro's write mask, which sign-off
does not time. After the round's full reroute, the final ECO's slew steps at FF, SS and TT each
read 64 pins over their 310.4 ps target and swapped no driver. Sign-off's worst slew is 0.2843 ns at SS
(``_102764_/A1``) and 0.2699 ns at FF (``_096162_/A2``), against 0.325 ns at FF in run 25. Net
``net44495``, run 25's miss, was not among the nets that the step took in this run.

Setup through the stages
------------------------

.. list-table:: FAST setup at SS (ps) as each stage read it
   :header-rows: 1

   * - stage
     - run 25
     - run 27
   * - swaps on the routed block (5_6)
     - -45.0
     - -42.0
   * - first round's repair, on estimates
     - -12.5
     - 0.0
   * - second round's repair, on estimates
     - 10.2
     - 10.0
   * - swaps after the second round (5_9)
     - -16.4
     - -29.9 (38 cells swapped, none on the worst path)
   * - final ECO, skew step (SS alone)
     - +0.3
     - +4.0
   * - sign-off
     - +0.3
     - +4.0 (3.968 ps, ``u_core.u_command_intake.lookup_low_reg[15]`` to
       ``u_core.u_line_cache.pointer_address_reg[5]``)

The second round's reroute again cost about 40 ps of setup against its estimates (10.0 to -29.9
ps), more than in run 25 (10.2 to -16.4). The skew step then kept 72 swaps on 63 cells in four
passes (none in a fifth): 42 capture registers to SLVT (line cache bank address and pointer
registers, four ``events_reg`` bits, extension tracker and queue table registers) and 21 clock
buffers one or two flavors slower (10 leaf ``BUFx5``, 6 local buffers, 5 H-tree taps; 9 of them
SLVT to RVT). Its FF and TT sessions read hold at 3.0 and 4.6 ps at the end, and sign-off read
3.0 and 4.6 ps. No swap was taken back for SHIFT hold.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 25
     - run 27
   * - setup FAST at SS, TT, FF (ps)
     - 0.3, 119.5, 173.9
     - 4.0, 114.5, 171.3
   * - setup SLOW at SS (ps)
     - 79.1
     - 81.3
   * - hold FAST at FF, SS, TT (ps)
     - 4.9, 13.9, 7.5
     - 3.0, 8.7, 4.6
   * - hold SHIFT at FF, SS, TT (ps)
     - 4.9, 3.1, 7.2
     - 3.0, 3.2, 4.6
   * - worst slew (ns, limit 0.32)
     - 0.325 at FF, 24 pins over
     - 0.2843 at SS, 0.2699 at FF, 0.2637 at TT, none over
   * - clock slew at TT, port-register skew FAST SS
     - 59.1 ps, 19.3 ps
     - 59.0 ps, 20.2 ps
   * - power (clock, macros), IR drop VDD and VSS
     - 90.54 mW (13.66, 58.88), 1.91% and 1.74%
     - 90.53 mW (13.63, 58.88), 1.91% and 1.74%
   * - cells placed, utilization, wire
     - 116,850, 58.1%, 1,046,728 um
     - 116,912, 58.1%, 1,047,688 um
   * - routing, DRC, LVS, gatesim, bench, mutants, coverage
     - pass
     - pass (0 router and 0 DRC violations; mutants 28 of 30 and 19 of 20; 99.37% of lines,
       99.06% of branches; sustained rate 0.511)

Own checks: switchover set 44 of 44 (shortest pulse 444 ps), scan shift (16 chains), four-state
reset (30 checks), views, SDC read-back (FAST setup 129.4 ps and hold 4.6 ps in both readings at
TT) and Liberty clock arcs (150 arcs) pass. ``check-physical`` fails at SS only (below).

``runs/signoff.csv`` and ``doc/switchover.rst`` are this run's, as ``make signoff`` wrote them.

Core tree
---------

.. list-table:: Core tree, extracted, our physical check (insertion and skew in ps, with the 5% derate; without it in brackets)
   :header-rows: 1

   * - mode, corner
     - run 25
     - run 27, before the final ECO's skew step
     - run 27
   * - FAST, SS
     - 365.1, 96.1 (347.7, 64.6)
     - 363.5, 94.1 (346.1, 62.6)
     - 380.1, 110.7 (362.0, 78.5)
   * - FAST, TT
     - 294.3, 79.4
     - not run
     - 293.9, 78.6
   * - FAST, FF
     - 258.6, 71.8
     - not run
     - 256.7, 69.6
   * - SLOW, SS
     - 363.4, 96.6
     - not run
     - 378.4, 111.2

The column before the skew step is the same check on ``5_10_eco_slew.odb`` with run 27's SS
extraction, which holds for that database since the skew step swaps flavors and changes no wire.
The tree as built and routed in run 27 is within 2 ps of run 25's. The skew step made 21 clock
buffers slower to give late clocks to capture registers on failing setup paths, and the latest
sink moved from ``u_core.u_walker_pool.address_reg[106]`` to
``u_core.u_extension_tracker.candidate_address_reg[30]``, behind ``clock_leaf_272`` (``BUFx5``,
SLVT to RVT) and ``clock_local_77`` (``BUFx6f``, SLVT to LVT): 16.6 ps more insertion at SS. The
check before the skew step was run at SS alone. At TT and FF the final tree stays within both
limits (293.9 and 78.6 ps at TT, 256.7 and 69.6 ps at FF in FAST; run 25: 294.3 and 79.4, 258.6
and 71.8). The skew step judges setup and hold, not the tree's limits, so it can trade insertion for
setup without bound; its start at -29.9 ps, against -16.4 ps in run 25, is what made it reach
further into the tree.

On run 25's final database, 2,592 of the 16,212 sinks have an early arrival more than 80 ps before
the latest sink's late arrival at SS, behind 496 leaf drivers (mostly clock gate clones), and 252
sinks arrive later than 350 ps. So the skew at SS is a wide spread, not a few outliers, and the
insertion miss needs a faster trunk or H-tree rather than swaps, since the tree is SLVT already.

A bound on the skew step, tried
-------------------------------

After the run, the skew step was run once more on run 27's ``5_10_eco_slew.odb`` in a working copy
(8 threads, same SPEF and settings), with one change: a clock buffer swap is kept only if the core
clock's latest rising network latency at SS, as ``report_clock_latency`` gives it, stays within
0.05 ps of its value at the step's start (363.4 ps). Register swaps and clock swaps on earlier
branches are taken as before. The step refused 13 clock swaps on that bound and ended after three
passes with 54 cells swapped (17 clock buffers):

.. list-table:: Skew step on run 27's block, FAST at SS
   :header-rows: 1

   * - step
     - setup (ps)
     - TNS (ps)
     - hold FF, TT (ps)
     - core tree at SS, our physical check (ps)
   * - as built (run 27)
     - +4.0
     - 0
     - 3.0, 4.6
     - 380.1, 110.7
   * - with the bound
     - -10.1
     - -44.6
     - 3.0, 4.6
     - 363.5, 94.1

So on this block the 16.6 ps that the step added to the tree bought about 14 ps of setup: held at
the tree's latest sink, the step leaves FAST setup failing at SS. The tree's skew did not fall
either, because the earliest sink (``u_counters.counter_reg[0]``) is not on a failing path. The
change was not committed; the flow of release 1.1 has no such bound.

Not done
--------

- ``check-physical`` fails on the core tree at SS in FAST and SLOW (pending row ``physical``).
  Wires of 160 nm on M6 and M7 for the trunk, the one budgeted variant under the cap (design
  review R27), were not tried; the kit's LEF lists M6 and M7 widths of 0.032, 0.16, 0.288, 0.416
  and 0.544 um, and via cut classes ``Vx_0p480`` of four cuts for the 0.16 um width.
- The final ECO's skew step has no bound on the insertion that it adds; with one (section above),
  setup at SS is not met on run 27's block.
- The first ECO round's repair, the tree and the routing stages still read FF in sessions with SS
  loaded first.
- The second round's full reroute still moves setup by about 40 ps from what its repair read on
  estimates; the final ECO absorbs it by swaps.
