Run 38: clean-checkout build with the retire read's own address register
=========================================================================

Run 38 is one ``make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record`` in a fresh clone of
a337df0 (RTL: the queue table's retire read addressed by its own register, R34; flow as 1fe5c0b),
with an empty build folder and the lock folder beside the clone. It was started once at 04:36 and
not touched. Beside it ran the sign-off items lock to coverage of the working tree (four jobs,
until 04:41), the CI flow of 9c88669 at low priority (until 05:14) and one reading of its global
route database at one thread. It ended::

    FAIL  electrical   16 of 19 items passed
          fail slew/FAST/FF: 2 pins over; worst u_return_crossing.u_skid_gate.u_cell_clone12/SE 0.3204 ns (at most 0.32)
    FAIL  slack        53 of 54 items passed
          fail setup/FAST/SS: -0.01081 ns (at least 0), u_core.u_read_issue.replay_tag_reg[1]/QN to
          u_core.u_read_issue.table_enable_reg/D; 22 of 35868 endpoints miss, by 0.1023 ns in all

    FAIL  rtl          4 of 6 items passed
          fail registers: 2492 of 13001 registers' next states differ from the RTL
          fail macros: 60 of 1395 macro inputs differ from the RTL
          note: 3642 registers of the RTL have no partner: u_core.u_line_cache.d2_other_address[0][6], ...
          note: 3644 registers of the final netlist have no partner: _101544_, _101545_, u_core.event_stage_reg[2], ...
    SIGNOFF FAIL dqp (not signed off): 25 passed; failed: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` took 5 h 26 min (19,562 s) from start to end. The ``rtl`` item compares the
final netlist with the RTL register by register. It had not been run on a block since the line
cache's D2 registers (R31): run 30 was not signed off. Its unpaired registers include those D2
registers and ``u_core.event_stage``, and every difference that it reports comes through
unpaired registers, so this reads as a naming or pairing fault rather than a functional one, but
the cause was not read in this session and the item fails. The other sign-off items passed
(lock, size, placement, structure, grid, design, equiv, crossings, coverage, bench, lvs, power,
parasitics, corners, macros, ir, gatesim, routing, drc, mutants, exceptions, clocks, constrained,
sdc, goals), and so did every own check: ``check-physical`` (14 of 14, the core
tree at SS, TT and FF in both modes), scan shift, four-state reset, views, SDC views read back
and the switchover set (44 of 44). So run 38 is not a release. It is the first clean build in
which the core tree meets both limits at every corner, and it misses sign-off on setup by 10.8
ps, on slew at FF by 0.4 ps and on the RTL comparison. The route picture is ``runs/images/route_38.png``.

Retire read
-----------

In run 30 the worst FAST path after both ECO rounds ran from ``u_core.u_reorder.rob_stage_reg[1]``
through the retire select (``rob_stage[1] ? rob_stage_queue[1] : r1_queue``), 13 wire buffers
and the queue table's 256:1 read of the tail slot and rewrite bit, back to ``ra_phase``: -52.6 ps,
of which about 360 ps was buffered wire between the select and the table. The select now has a
register of its own, ``retire_queue``, which takes the next value of the select a cycle early from
``rob_stage[0]``, ``rob_stage_queue[0]``, ``return_taken``, ``walker_queue`` and ``r1_queue``.
``make check-reorder`` proves the unit equal to the earlier one at every port, macro and clock
gate pin and register by k-induction (6 s), and fails as required with the select taken from the
wrong stage.

At global route no ``ra_phase`` endpoint is under +25 ps; the new register's own input reads -29.2
ps there (``retire_queue_reg[0]``, through ``walker_queue``), and the repair takes it out later.

Setup through the stages
------------------------

.. list-table:: FAST setup at SS (ps), run 38 against runs 30 and 27
   :header-rows: 1

   * - stage
     - run 38
     - run 30 (trial)
     - run 27
   * - synthesis, cells
     - 101,826
     - 101,685
     - 101,667
   * - placement, after repair (ideal clocks)
     - -1.0
     - +0.2
     - -9.2
   * - tree stage, after repair (placement estimate)
     - -30.7 (``ra_phase_reg[0]``)
     - -34.1
     - -39.3
   * - global route, after repair
     - -105.8, TNS -11,774
     - -118.5, TNS -35,448
     - -97.4, TNS -14,264
   * - routed, extracted
     - -99.6, TNS -8,124
     - -122.0, TNS -11,950
     - -132.3, TNS -28,424
   * - after the swaps on the routed block
     - -49.9, TNS -473
     - -77.2, TNS -869
     - -42.0, TNS -3,513
   * - first ECO round's repair (its view)
     - -21.0, TNS -43
     - -63.6
     - 0.0
   * - after the first round's reroute, extracted
     - -21.5, TNS -93
     - -60.5, TNS -187
     - -20.1, TNS -816
   * - second ECO round's repair (its view)
     - -7.3, TNS -7 (one endpoint)
     - -52.2, TNS -79
     - +10.0
   * - after the second round's reroute, extracted
     - -8.1, TNS -8 (one endpoint, ``u_core.u_refill_scheduler.search_all_reg``)
     - -52.6, TNS -79
     - -29.9, TNS -879
   * - swaps after the second round
     - -2.8, TNS -3
     - -52.6, TNS -79
     - -29.9, TNS -657
   * - final ECO
     - +5.2, TNS 0
     - -32.0 (skew step rerun standalone)
     - +4.0

The detailed router's first iteration ended at 54,936 violations (14 threads; runs 27 and 28 at 11
threads: 54,382 and 54,346).

Global route classes
--------------------

``scripts/endpoint_classes.tcl`` on the global route database (fitted estimates, SS alone):

.. list-table:: Endpoints under +25 ps at global route by class, run 38 (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - a, line cache bank address
     - 2
     - +2.4
   * - b, pointer address
     - 1
     - -89.4
   * - c, bank enable and write
     - 4
     - -38.2
   * - d, write refused, committed
     - 2
     - -74.0
   * - e, pointer enable and write
     - 1
     - -85.2
   * - f, g, event bits and command status
     - 4
     - -28.1
   * - h, extension tracker
     - 122
     - -54.3
   * - i, queue table
     - 332
     - -58.1
   * - j, other
     - 253
     - -101.6 (``u_core.u_response.stage_pointers_reg[0]``)

The worst paths all start at ``u_core.u_command_intake.lookup_low_reg``: about 300 ps of
buffered wire carry the predecoded queue to the 256 entries before the AND-OR read, and the read's
result crosses the block again to the line cache and the response stage (data 920.6 ps against
the 888.9 ps period for class j). The classes are far from the +24 ps that the plan asks at global
route. The lookup read remains the limit of this block.

Core tree
---------

The final ECO's tree servers read the core tree on the block after both ECO rounds, and its tree
balance made 40 early clock cells one flavor slower (39 in its first round, one in the second)
before the skew step:

.. list-table:: Core tree in the final ECO (ps, insertion and skew with the 5% derate)
   :header-rows: 1

   * - corner
     - FAST before
     - FAST after the balance
     - SLOW before
     - SLOW after the balance
   * - SS
     - 344.2, 85.0
     - 344.2, 79.0
     - 342.5, 85.5
     - 342.5, 79.5
   * - TT
     - 277.0, 67.7
     - 277.0, 63.6
     - 275.6, 68.1
     - 275.6, 64.0
   * - FF
     - 242.9, 59.4
     - 242.9, 56.7
     - 241.7, 59.8
     - 241.7, 57.1

The skew step then kept six swaps in two passes (two clock buffers and one leaf, one tap, one
register and one clock gate) and refused every clock swap that would have taken the tree past a
limit (``clock_htree_1_7``: skew 79.1 ps, setup -1.7 ps). Setup went from -2.8 to +5.2 ps with
the tree unchanged at 344.2 ps and 79.0 ps. Hold read 6.9 ps at FF and 13.6 ps at TT in its
sessions.

``check-physical`` on ``6_final.odb`` with the views' SS parasitics read the same figures:

.. code-block:: text

    physical: FAST SS without derate, insertion 327.9 ps, skew 48.6 ps
    physical: PASS FAST SS insertion 344.2 ps (at most 350) at u_core.u_response.buffer_data_reg[1844]/CLK, 16248 sinks, SPEF
    physical: PASS FAST SS skew 79.0 ps (at most 80), late 344.2 at u_core.u_response.buffer_data_reg[1844]/CLK, early 265.3 at u_core.u_queue_table.count_one_reg[2857]/CLK
    physical: PASS FAST TT skew 63.6 ps (at most 80)
    physical: PASS FAST FF skew 56.7 ps (at most 80)
    physical: PASS SLVT 10.5% of cells (at most 32%), 12202 of 116094

The nominal figures (327.9 ps, 48.6 ps) sit at the plan's targets (333 ps, 48 ps) with 5 ps of
insertion to spare and none of skew, so the balance carries the skew limit.

Flow and sign-off disagree after the final ECO
----------------------------------------------

The final ECO ended at +5.2 ps on the second round's SPEF; sign-off read -10.8 ps on the same
database. The worst path was read twice on ``6_final.odb`` in sessions of SS alone, once with the
second round's SPEF and once with the SPEF that sign-off extracted:

.. list-table:: ``replay_tag_reg[1]`` to ``table_enable_reg`` (ps)
   :header-rows: 1

   * - parasitics
     - worst setup
     - TNS
     - slack of this path
     - ``wire43712`` (58 sinks, 68.2 fF) to ``_155493_/Y``
   * - flow's extraction of the second round
     - +5.2
     - 0.0
     - +8.4
     - 168.9
   * - sign-off's extraction
     - -10.8
     - -102.3
     - -10.8
     - 185.7

The gap is the wire delay of one large net. The technology LEF gives the cut layers no
resistance, so ``flow/extract.tcl`` extracted every via as a short, while sign-off's extraction
sets a resistance for each cut layer. The flow now sets the platform's per-cut values from
``setRC.tcl`` before it extracts (``flow/cut_resistance.tcl``, in ``flow/extract.tcl`` and
``flow/views.tcl``). Its extraction of run 38's ``6_final.odb`` with them then reads -10.8 ps,
TNS -102.3 ps and 185.7 ps on ``_155493_``, exactly as sign-off does. Every ECO stage of run 38
judged its block on the short vias, so its +5.2 ps was optimistic by 16 ps. The two SE pins over
the FF slew limit (0.3204 and 0.3202 ns against 0.32 ns) are on the test enable net that the
second round repairs on the same extraction; that this cause explains them too was not measured.
No ECO was run on this block, since the session had no time for a second sign-off.

The same reading without the cut values was taken in a session that extracted and timed at
once: it read +121.2 ps, far from both SPEF readings, so the flow keeps extraction and timing in
separate sessions.
