Run 48: run 46's build through the final ECO, finish and sign-off
=================================================================

Run 48 is ``make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record`` in the main checkout at
4fe02a4, whose RTL, flow and constraints are those of 92f0520 (run 46). The build folder held run
46's stage outputs through the final ECO's slew steps, so make started at the final ECO's skew
step (``5_11_eco_skew``) and ran the SHIFT step, finish, the views, the own checks, the switchover
set and ``signoff run``, once and untouched, in 60 min. It is run 46's block carried to the end,
not a clean build.

Result
------

``SIGNOFF FAIL dqp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Every other sign-off item passed, among them rtl, equiv,
bench (19 of 19), gatesim, mutants (#1, #4, #10 and #94 survive, as in CI of 84eda7a), coverage,
lvs, drc, routing, electrical, crossings and ir. Every own check passed, and so did the switchover
set (44 of 44 cases, shortest pulse 444 ps).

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
     - **-5.0**
     - 116.7
     - 164.9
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
     - 2773.4
     - 3021.2
     - 6.4
     - 5.6
     - 2.4

.. code-block:: text

    FAIL  slack        53 of 54 items passed, 1032 s
            fail setup/FAST/SS: -0.005009 ns (at least 0), u_core.u_reorder.commit_low_reg[3]/QN to
            u_core.u_extension_tracker.handoff_address_slot[0]_reg[1]/D; 15 of 36878 endpoints miss,
            by 0.03766 ns in all

.. code-block:: text

    physical: PASS SLVT 12.7% of cells (at most 32%), 15530 of 121915
    physical: PASS FAST SS insertion 346.5 ps (at most 350) at u_core.u_response.buffer_data_reg[509]/CLK, 16631 sinks, SPEF
    physical: PASS FAST SS skew 78.3 ps (at most 80), late 346.5 at u_core.u_response.buffer_data_reg[509]/CLK, early 268.2 at u_core.u_reorder.commit_address_reg[16]/CLK
    physical: PASS SLOW SS skew 78.8 ps (at most 80)
    scan-shift: PASS 16 chains, 1343 shifts, 4469 bits checked
    reset-x: PASS 30 checks over five reset steps, no unknown control output
    switchover-cases: PASS 44 cases

Sign-off's figures: synthesis 105,564 cells, cell area 16,912 um2, wire length 1.108 m, power 93.2
mW, sustained 0.511 and burst 1.000 dequeues per cycle, setup -5.0 ps, hold 2.4 ps.

The final ECO
-------------

The useful-skew step (flavor swaps on clock buffers and registers at SS) took the block from
-21.9 ps (TNS -1,296 ps) to -5.0 ps (TNS -37.7 ps) with 164 swaps in three passes; the third kept
none. Its last refusals are swaps on the capture side of the failing paths (``clock_leaf_242``,
``clock_local_101``, ``clock_tap_6`` to R): each would have taken the worst slack to -4.1 ps, but the
core tree's skew at SS to 81.4 to 83.7 ps, over the 80 ps limit. The flow read -5.0 ps on its own
extraction, and sign-off read -5.009 ps, so flow and sign-off agree on this block.

The failing paths
-----------------

All 15 failing endpoints are bits of the tracker's handoff address slots 0 and 6, launched by
``u_core.u_reorder.commit_low_reg[3]``. The path leaves the register at x = 163 um, runs west to an
AO221/OR4/OR4 select at x = 30 to 49 um, and back east through two repeaters to an AO222/OR5/OR5
select at x = 136 to 150 um before the slot registers. One wire of the path, from ``place28391`` (x =
149 um) to ``place28390`` (x = 54 um), takes 81 ps:

.. code-block:: text

     2   33.1145    0.0129    0.0235    0.4148 v place28391/Y (BUFx12f_ASAP7_75t_SL)
     4   15.5793    0.0274    0.1066    0.5213 v place28390/Y (BUFx12f_ASAP7_75t_SL)
     ...
                                        1.1699   data arrival time
                                        1.1649   data required time
                                       -0.0050   slack (VIOLATED)

The launch clock arrives 40 ps after the capture clock (330.0 against 290.2 ps from the edge,
34.0 ps of it taken back as common-path pessimism).

.. image:: images/route_46.png

The routed block (``flow/route_image.tcl`` on ``6_final.odb``, scaled to 700 pixels).

Not in this record: the figures of ``runs/signoff.csv`` and ``doc/switchover.rst``, which this
run rewrote; they were set back to release 1.1's, and the figures above are taken from this
run's output.
