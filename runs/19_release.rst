Run 19: full rebuild for release 1.0
====================================

Run 19 is one ``make signoff`` in a clean clone: every stage from synthesis to the views at 14
threads, then the own checks, the switchover set and ``signoff run -j 8 --record`` side by side.
RTL of 843018c. Two changes to the flow went in against run 18:

- The second routed ECO round repairs hold to 10 ps at FF instead of 5 ps. Run 18's full reroute
  moved three response registers and two scan inputs by up to 5.8 ps, and they missed by 0.8 ps
  and 0.4 ps (commit c7c585f).
- A new stage, ``5_9_eco``, extracts the second round's block in a session of its own and puts
  SLVT cells on its failing setup paths at SS, as ``5_6_eco`` does after routing. XOR2, XNOR2 and
  HA keep their flavor there, because their SLVT twins load with other arcs at FF than at SS and
  OpenSTA stopped on one in run 18's trial (commit 5d07b34).

How it was run: ``make signoff`` started at c7c585f and had built every stage up to the second
round's routed block when the swap stage was tried on a copy of that block. The command was then
stopped, the clone moved to 5d07b34, and ``make signoff`` started again. It rebuilt from the
second round's extraction on (extraction, swaps, finish, pictures, views, checks, sign-off). The
only file that 5d07b34 changes under the earlier stages is ``flow/eco_swap.tcl``, whose default
for ``5_6_eco`` is unchanged, so its date was set back rather than run ``5_6_eco`` and the two
ECO rounds again. The stages that were rebuilt read the same inputs by content as a clean
checkout of 5d07b34. ``5_6_eco`` read -90.9 ps, the same as run 16 at 8 threads.

.. image:: images/route_19.png
   :width: 600

The picture shows the routed wires of run 19's ``6_final.odb`` (``make route-image``). The clock
tree of the same database:

.. image:: images/clock_tree_19.png
   :width: 600

Stages
------

.. list-table:: Stage times at 14 threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 1.5, 0.3, 1.4, 15.2 min
   * - scan, clock tree, SHIFT hold
     - 1.9, 14.3, 1.5 min
   * - global and detailed routing
     - 48.0 min (run 15: 78 min at 8 threads)
   * - extraction and swaps
     - 1.1 and 1.8 min
   * - first ECO round: SHIFT list, repair, full reroute
     - 1.1, 4.5, 31.2 min
   * - second ECO round: repair, SHIFT list and buffers, full reroute
     - 9.4, 1.1 and 2.0, 31.0 min
   * - extraction and swaps after the second round
     - 1.0 and 1.6 min
   * - finish, GDS, pictures, views (three at a time)
     - 1.0, 0.3, 0.1, 6.5 min
   * - sign-off beside the own checks and the switchover set
     - 33 min

The second round's repair read -57.9 ps before it started (its report, on the first round's
SPEF). It put 215 delay buffers ahead of 146 clock gates, resized 358 cells (206 to another
flavor), put in 10 buffers to split loads and 2,065 hold buffers, and ended at -8.1 ps on its
estimates with hold at 10.0 ps. No SHIFT endpoint missed hold at FF, so no SHIFT delay buffer
went in. The full reroute went from 52,300 violations after its first iteration to 0 after its seventh.

The swap stage read the extracted block at -40.0 ps (TNS -2.33 ns) and hold at 3.4 ps at FF with
both corners loaded::

    eco: setup round 1, 32 cells to SLVT
    worst slack max -28.9
    eco: setup round 2, 8 cells to SLVT
    eco: setup round 3, 5 cells to SLVT
    eco: 45 cells swapped, SLVT 11.6% of 115926 cells
    worst slack min 3.4

No swap sat on a failing hold path, so none was taken back. A session with FF alone read hold
at 5.3 ps in FAST and 3.6 ps in SHIFT.

Sign-off (``build/signoff/dqp``)
--------------------------------

``SIGNOFF OPEN dqp (not signed off): 26 passed; open: slack`` (``runs/signoff.csv`` holds this
run's figures). The only failing item is FAST setup at SS::

    setup/FAST/SS  -0.028937 ns (at least 0), u_core.u_command_intake.lookup_low_reg[13]/QN to
                   u_core.u_line_cache.bank_address[0]_reg[2]/D; 146 of 35819 endpoints miss,
                   by 1.356 ns in all

Hold is met in every mode at every corner (worst 5.3 ps at FF in FAST and SLOW, 3.6 ps at the
SHIFT output ``scan_out[15]``). Electrical (worst slew 0.315 ns against 0.32), clocks (clock slew
59.4 ps, port registers within 35.1 ps of their mean), IR drop (1.92% and 1.75%), power (90.0 mW),
routing, DRC and LVS pass.

.. list-table:: Run 18 against run 19
   :header-rows: 1

   * - item
     - run 18
     - run 19
   * - setup FAST at SS
     - -75.8 ps, 261 endpoints, TNS -3.14 ns
     - -28.9 ps, 146 endpoints, TNS -1.36 ns
   * - setup SLOW at SS
     - met
     - met (43.1 ps)
   * - hold at FF
     - -0.8 ps in FAST and SLOW (3 endpoints), -0.4 ps in SHIFT (2)
     - met, 5.3 ps (FAST, SLOW), 3.6 ps (SHIFT)
   * - hold buffers in the second round
     - 802
     - 2,065
   * - cells, utilization
     - 114,669, 57.1%
     - 115,926, 57.3%
   * - cell area
     - 15,826 um2
     - 15,917 um2
   * - core tree at SS, FAST (extracted)
     - 491.8 ps, skew 153.3 ps
     - 490.6 ps, skew 152.9 ps

Setup by class at SS in FAST, from ``timing/FAST/SS/sta.tsv`` (endpoints and worst slack):

.. list-table::
   :header-rows: 1

   * - class
     - run 18
     - run 19
   * - line cache (from the command intake's lookup)
     - 53, -47.1 ps
     - 42, -28.9 ps
   * - reorder buffer (to the extension tracker in run 19)
     - 80, -75.8 ps
     - 18, -24.5 ps
   * - input port ``rsp_ready`` (response registers, gate enables)
     - 128, -25.7 ps
     - 86, -17.1 ps

The worst path launches from ``lookup_low_reg[13]`` with its clock 427.1 ps late and is captured
with 357.8 ps, so the tree's skew takes 69 ps of it. Every cell on it is already SLVT, and one
OR3x2 driving a long net takes 196.5 ps. The two clock paths share the trunk and the H-tree's
first level and then part (SS, launch against capture edge, from a session of 6_final.odb with
the SS SPEF view and ``report_checks -format full_clock_expanded``)::

    launch                               capture
    clock_htree_0_0    47.1  227.8       clock_htree_0_0    41.4  (shared)
    clock_htree_1_0    31.3  259.1       clock_htree_1_1    25.5
    clock_htree_2_1    28.4  287.5       clock_htree_2_3    21.9
    clock_htree_3_3    25.1  312.6       clock_htree_3_7    20.0
    clock_htree_4_6    23.6  336.3       clock_htree_4_15   18.0
    clock_htree_5_13   28.3  364.6       clock_htree_5_30   24.1
    clock_local_208    29.2  393.8       clock_local_182    27.0
    clock_leaf_82      32.2  426.0       clock_leaf_100     23.9

Each level of the H-tree's branch under ``clock_htree_1_0`` is 4.2 to 6.5 ps slower on the launch
side than the same level under ``clock_htree_1_1`` on the capture side, and the local and leaf
buffers 10.5 ps more. About 2.5 ps a level is the 5% derate (late on launch, early on capture); the
rest, about 20 ps of the 38 ps between the two branches, is their own delay. So the tree's branches,
not the leaves alone, make the skew.

The reorder class's worst path (``commit_low_reg[12]`` to ``handoff_queue_slot[0]_reg[2]``) has the
same shape: launch at 430.4 ps through ``clock_htree_1_2`` and a commit gate clone, capture at 357.6
ps through ``clock_htree_1_1``. Balancing the H-tree's branches by their measured delay is the next
fix for both the tree and setup, and it needs the clock tree stage and everything after it again.
The port class is the response buffer behind the skewed gates, where ``rsp_ready`` arrives at the
budget's edge.

Own checks
----------

Switchover set PASS (44 of 44, ``doc/switchover.rst``), scan shift PASS (16 chains), four-state
reset PASS, views PASS, SDC read-back PASS (the same worst setup and hold in all three modes at
TT), Liberty clock arcs PASS (150 arcs traced), physical FAIL:

.. list-table:: Core tree, extracted (FAST; SLOW within 2 ps)
   :header-rows: 1

   * - corner
     - insertion
     - skew
   * - SS
     - 490.6 ps
     - 152.9 ps
   * - TT
     - 387.1 ps
     - 113.8 ps
   * - FF
     - 332.2 ps
     - 92.7 ps

Utilization 57.3% (53% within 2 points) and SLVT 11.6% of cells. ``make signoff`` exits with an
error because the physical check fails and sign-off is open.

What was not done
-----------------

The database of the first ``make signoff`` (the second round without the swaps) was not signed
off. The block was not routed again after the swaps, since a swap keeps every wire.
