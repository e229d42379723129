Run 40: the current RTL through both ECO rounds with the corrected extraction
=============================================================================

Run 40 builds the RTL of a8e9e6e (round-robin selects R36 and R37, the read crossing's R35, the
event status register with the core's reset) with the flow of 19998b6, whose extraction gives
every via the platform's cut resistance. It ran in a clone: synthesis to global route at seven
threads (``make build/dqp/5_4_global_route.odb``), then the checkout was moved to 865bbc4, whose
RTL, flow and constraints are the same files, the stage outputs were touched in their order, and
``make signoff SIGNOFF_THREADS=9`` continued from detailed routing. It is a trial, not a clean
build. Beside it ran runs 41 and 42 and two CI runs at low priority.

.. list-table:: FAST setup at SS (ps)
   :header-rows: 1

   * - stage
     - run 40
     - run 38 (RTL a337df0, vias extracted as shorts)
   * - synthesis, cells
     - 103,928
     - 101,826
   * - placement, after repair
     - -16.8 (``u_response.deq_ready_reg``)
     - -1.0
   * - tree stage, after repair
     - -50.8, TNS -3,176
     - -30.7
   * - global route, before and after repair
     - -277.3; -97.3, TNS -18,985
     - -105.8, TNS -11,774 (after)
   * - routed, extracted
     - -124.1, TNS -12,105
     - -99.6, TNS -8,124
   * - after the swaps on the routed block
     - -99.4, TNS -952
     - -49.9, TNS -473
   * - first ECO round's repair (its view)
     - -82.0, TNS -154
     - -21.0, TNS -43
   * - after the first round's reroute, extracted
     - -83.8, TNS -203
     - -21.5, TNS -93
   * - second ECO round's repair (its view)
     - -76.7, TNS -150
     - -7.3, TNS -7

Detailed routing's first iteration ended at 53,234 violations and the route at 0 (9 threads).

.. image:: images/place_40.png

The placed block (``make image``, scaled to 900 pixels): the bank macros on the north edge, the
reorder buffer and queue state macros on the south edge, and the cells between them.

With the via resistance in the flow's extraction, each round's repair now sees the block as its
reroute leaves it: the first round's view read -82.0 ps and its reroute -83.8 ps (run 38: the
views were 16 ps optimistic against sign-off). What is left is a few endpoints of class d,
``u_line_cache.write_committed_reg`` and ``write_refused_reg``, which no repair of gates reaches.
The worst path after the second round's repair::

    330.2  clock network delay (propagated)       lookup_low_reg[0] launch
    381.1  lookup_low_reg[0]/QN
    645.0  AND4x1, first gate of the table's read  (six buffers of predecode wire before it)
    838.5  end of the group OR trees
    980.6  OR4x2 across the groups (142.1 ps, a long wire)
   1206.8  write_committed_reg/D
    274.9  clock network delay at the capture      -76.7 ps

About 225 ps go to the predecode wire, 340 ps to the table's read and its wire, and 55 ps to
clock skew against the path (launch 330.2 ps, capture 274.9 ps). The global route classes
(``scripts/endpoint_classes.tcl``):

.. list-table:: Endpoints under +25 ps at global route by class, run 40 (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - a, line cache bank address
     - 15
     - -36.9
   * - b, pointer address
     - 9
     - -40.2
   * - c, bank enable and write
     - 4
     - -19.0
   * - d, write refused, committed
     - 2
     - -88.2
   * - e, pointer enable and write
     - 1
     - -34.3
   * - f, event bits
     - 2
     - -10.0
   * - g, command status
     - 2
     - -9.1
   * - h, extension tracker (``pick_queue_reg[4]`` to ``last_pick_reg[1]``, the round-robin scan)
     - 179
     - -36.7
   * - i, queue table
     - 366
     - -53.1
   * - j, other (``u_notice_intake.notice_count_reg[11]`` from ``read_low_reg[14]``)
     - 497
     - -77.5

Not reached in this session: the later stages and sign-off (see the end of this record).
