Run 21: full rebuild for release 1.1
====================================

Run 21 is one ``make signoff`` in a clean clone at 11 threads: every stage from synthesis to the
views, then the own checks, the switchover set and ``signoff run -j 8 --record`` side by side. It
carries three changes against run 19, each from run 19's reports:

- RTL change R26: ``rsp_ready`` no longer reaches the response buffer's clock gates. Every valid
  D5 response is written into the free entry under the write pointer, and only the pointers, the
  counts, ``rsp_valid`` and the port register's gates see ``rsp_ready`` (``doc/plan.rst``, response
  buffer; design review rows R26 and R28).
- The four-way core tree (three H levels of four children) with its trunk and H nets guided onto
  M6 and M7 (``flow/cts.tcl``, ``flow/clock_guides.tcl``, run 20), in the route stage and again
  before each ECO round's detailed route.
- Design repair after the tree and on routed wires splits nets at 80 um (run 19's worst path had
  a 210 um net of the queue table's hit tree under the resizer's own 151 um limit).

How it was run: ``make signoff SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record`` was started in a
fresh clone of ef561c5. During the first detailed route the clone was fast-forwarded to f34353f,
whose only changes are the testbench's R28 counter (the counter of ef561c5 reached inside the
design, which sign-off's design check rejects) and the run 20 record. Flow, RTL and constraints
are the same in both commits, and no stage was run twice.

The command ended with::

    SIGNOFF FAIL dqp (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 19's own output read 26 passed with ``record`` not applicable, so the figure of 27 for a later
clean-checkout run of release 1.0 counts ``record`` among the passed checks. Run 21 passes one
check fewer than run 19 because electrical fails.

.. image:: images/route_21.png
   :width: 600

Routed wires of run 21's ``6_final.odb`` (``make route-image``). The trunk and H-tree wires by
layer (``make clock-layers``; M6 blue, M7 red, M4 cyan, M5 orange):

.. image:: images/tree_layers_21.png
   :width: 600

Stages
------

.. list-table:: Stage times at 11 threads (minutes)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 2.1, 0.4, 1.7, 14.8
   * - scan, clock tree, SHIFT hold
     - 2.3, 22.8, 2.3
   * - global and detailed routing
     - 81.9
   * - extraction and swaps
     - 1.2 and 2.0
   * - first ECO round: SHIFT list, repair, full reroute
     - 1.2, 4.3, 41.0
   * - second ECO round: repair, SHIFT list and buffers, full reroute
     - 4.9, 1.1 and 2.1, 40.7
   * - extraction and swaps after the second round
     - 1.5 and 1.7
   * - finish, GDS, pictures, views (three at a time)
     - 1.0, 0.3, 0.1, 6.2
   * - sign-off beside the own checks and the switchover set
     - about 35

Core tree
---------

The trunk and H-tree nets are 96 to 98% on M6 and M7 in the final database (``make
clock-layers``), against 0 to 36% in run 19:

.. list-table:: Trunk and H-tree nets of run 21's final database (um)
   :header-rows: 1

   * - nets
     - count
     - vias
     - M2 to M5
     - M6
     - M7
   * - trunk
     - 3
     - 63
     - 8.3
     - 255.3
     - 257.2
   * - from H level 1
     - 4
     - 134
     - 18.7
     - 278.7
     - 338.8
   * - from H level 2
     - 16
     - 482
     - 52.3
     - 534.4
     - 613.4

Levels after the first detailed route, extracted, SS in FAST with the derate
(``flow/clock_levels.tcl`` with ``LEVELS_SPEF``):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - late min
     - late max
     - early min
     - slew max
   * - output gate (with port buffer)
     - 1
     - 48.9
     - 48.9
     - 41.5
     - 27.4
   * - trunk, 3 buffers
     - 1, 1, 1
     - 150.9
     - 150.9
     - 130.3
     - 48.2
   * - H level 1
     - 4
     - 206.9
     - 208.3
     - 179.0
     - 33.1
   * - H level 2
     - 16
     - 238.1
     - 245.8
     - 205.9
     - 24.5
   * - H level 3 (taps; 16 BUFx8, 15 BUFx24, 3 BUFx6f)
     - 58
     - 263.1
     - 281.5
     - 228.1
     - 49.2
   * - local buffers (117 BUFx8, 83 BUFx16f, 33 BUFx6f and others)
     - 335
     - 289.1
     - 329.3
     - 250.7
     - 53.0
   * - leaves (1,681 gates, 335 buffers)
     - 2,016
     - 310.0
     - 361.5
     - 269.1
     - 52.1

The spread grows at the taps (18 ps) and the local buffers (40 ps), whose masters the tree stage's
balance chose on placement parasitics (from BUFx6f to BUFx24). Our physical check on the final
database with the extracted views:

.. list-table:: Core tree, extracted (FAST; SLOW within 2 ps)
   :header-rows: 1

   * - corner
     - insertion
     - skew
     - without derate
     - run 19
   * - SS
     - 363.3 ps (fail)
     - 94.0 ps (fail)
     - 346.0, 62.5 ps
     - 490.6, 152.9 ps
   * - TT
     - 292.3 ps
     - 77.1 ps
     - 278.4, 51.8 ps
     - 387.1, 113.8 ps
   * - FF
     - 256.3 ps
     - 69.3 ps
     - 244.1, 47.3 ps
     - 332.2, 92.7 ps

This is the fourth tree attempt. It meets both limits at TT and FF and misses them at SS by 13.3
ps and 14.0 ps. The second ECO round put no delay buffer ahead of any clock gate (R26), so the
skew is the tree's own.

Hold buffers by stage, a sign of the skew:

.. list-table::
   :header-rows: 1

   * - stage
     - run 19
     - run 21
   * - clock tree
     - 5,200
     - 5,234
   * - SHIFT hold
     - 46
     - 45
   * - global route
     - 365
     - 439
   * - first ECO round
     - 64
     - 3
   * - second ECO round
     - 2,065
     - 424

Setup
-----

.. list-table:: FAST setup at SS by stage (ps, TNS in ns)
   :header-rows: 1

   * - stage
     - run 19
     - run 21
   * - after the tree's repair
     - -52.4, -14.8
     - -39.3, -1.8
   * - global route after repair
     - -52.6, -18.9
     - -97.4, -14.3
   * - routed, extracted, then after swaps
     - -90.9
     - -130.3, -27.2, then -42.3, -3.4
   * - second round, before its repair (first round extracted)
     - -57.9
     - -21.6, -0.52
   * - second round extracted, then after swaps
     - -40.0, then -28.9
     - -25.5, then -19.7
   * - sign-off
     - -28.9, 146 endpoints, -1.36
     - -19.7, 33 endpoints, -0.34

The design repair at 80 um put 1,450 buffers on 1,404 nets after the tree and 986 on 926 nets at
global route (run 19: none and 42).

.. list-table:: Failing setup endpoints at SS in FAST by class (``timing/FAST/SS/sta.tsv``)
   :header-rows: 1

   * - class
     - run 19
     - run 21
   * - queue table lookup (``lookup_low``) to the line cache's bank and pointer addresses, events
     - 42, -28.9 ps
     - 33, -19.7 ps (16 bank address, 8 pointer address, 4 events, 5 others)
   * - reorder buffer to the extension tracker
     - 18, -24.5 ps
     - none
   * - input port ``rsp_ready``
     - 86, -17.1 ps
     - none

Every failing endpoint starts at ``u_core.u_command_intake.lookup_low``. The worst path
(``lookup_low_reg[8]`` to ``events_reg[2]``, all SLVT) launches at 333.6 ps and is captured at
282.1 ps, 51.5 ps apart and 31 ps after the common-path credit. Below the shared trunk the launch
clock runs through ``clock_htree_2_15`` and ``clock_local_184`` (both BUFx24, 32.7 and 30.9 ps)
and the capture clock through ``clock_htree_2_39`` and ``clock_local_176`` (both BUFx8, 27.1 and
24.0 ps): the balance slowed the capture branch on placement parasitics, and after routing the
launch branch is still the later one. Balancing the taps and local buffers again on the extracted
block is the next fix. The reorder and ``rsp_ready`` classes are gone: ``rsp_ready`` now reaches
only the port register's gates, the pointers and the counts.

Other checks
------------

- Electrical fails: the SE pins of two clock gate clones of
  ``u_core.u_queue_table.g_entry[146]`` reach 0.3228 ns at FF against 0.32, in every mode. The
  second round's repair, with ``scan_enable`` free, left no slew miss on its estimates (56 before,
  0 after), and its full reroute lengthened that test enable net. This check passed in run 19.
- Hold is met in every mode and corner: 7.4 ps at FF in FAST and SLOW, 4.3 ps in SHIFT.
- SLOW setup +80.4 ps at SS. Clocks pass (worst clock slew 59.0 ps, port registers within 19.4 ps
  of their mean). IR drop 1.91% and 1.74%, power 90.5 mW (clock 13.7 mW, macros 58.9 mW), routing
  (0 violations), DRC, LVS and gate-level simulation pass.
- Own checks: switchover set PASS (44 of 44), scan shift PASS (16 chains), four-state reset PASS
  (30 checks), views PASS, SDC read-back PASS, Liberty clock arcs PASS (150 arcs), physical FAIL
  (tree at SS, above). Utilization 58.1% is reported, not judged: 51.5% of the core is the
  netlist with its macros, and the tree adds 1.1 points, repair buffers 3.9, hold buffers 1.0 and
  taps 0.5.

What was not done
-----------------

- The electrical miss and the last setup class were found in this run's sign-off and have no fix
  yet. Both need the tree stage or an ECO round again.
- Wires of 160 nm for the trunk and H-tree were not tried. The deck's rules for wide M6 and M7
  wires and their cut classes were not worked out, and the minimum-width wires on M6 and M7 brought
  the tree within 13.3 ps of its limit at SS.
- ``make signoff`` exits with an error because sign-off and the physical check fail.
