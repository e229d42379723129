Lionrock-DQP runs
=================

Each run below decided something. Timing is setup at SS with 5% OCV and 3% uncertainty, hold at FF
with 8 ps, from the flow's own report (``flow/report.tcl``) unless the record says otherwise. Area is
the standard-cell area without macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS FAST (ps)
     - TNS FAST (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um\ :sup:`2`)
   * - `01 first synthesis <01_first_synthesis.rst>`_
     - eee18b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 111,340
     - 15,129
   * - `02 first placement <02_first_placement.rst>`_
     - eee18b2
     - detailed placement with repair
     - -564.1
     - -5,436,638
     - -14.7
     - -
     - -
     - 124,490
     - 16,764
   * - `03 throughput and area <03_throughput_area.rst>`_
     - e228cc9
     - synthesis, testbench
     - -
     - -
     - -
     - -
     - -
     - 98,476
     - -
   * - `04 placed paths without repair <04_placed_paths.rst>`_
     - between e228cc9 and 3018c89
     - detailed placement, no timing repair
     - -2,379.2
     - -24,165,380
     - -14.7
     - -
     - -
     - -
     - -
   * - `05 mutants <05_mutants.rst>`_
     - e228cc9 and later
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `06 SHIFT constraints <06_shift_constraints.rst>`_
     - e228cc9 and later
     - synthesis, early sign-off
     - -
     - -
     - -
     - -
     - -
     - 98,423
     - -
   * - `07 first clock tree <07_first_clock_tree.rst>`_
     - uncommitted, between eee18b2 and e228cc9
     - clock tree; global route stopped
     - -1,079.8
     - -4,681,173
     - -61.2
     - -
     - -
     - -
     - -
   * - `08 pipelining for the core clock <08_pipelining.rst>`_
     - 3018c89
     - synthesis, unplaced STA
     - -59.1 (unplaced)
     - -306 (unplaced)
     - -
     - -
     - -
     - 101,194
     - -
   * - `09 placement of the pipelined RTL <09_placement.rst>`_
     - 1c17da7 (RTL of 3018c89)
     - detailed placement with repair
     - -53.3
     - -5,670
     - -16.0
     - -
     - -
     - 106,846
     - 14,928
   * - `10 scan and clock tree on the pipelined RTL <10_clock_tree.rst>`_
     - 1c17da7 (RTL of 3018c89)
     - clock tree, no repair after it
     - -197.6
     - -61,520
     - -157.1
     - -
     - -
     - 111,746
     - 16,074
   * - `11 global-route congestion <11_congestion.rst>`_
     - 1c17da7 (RTL of 3018c89)
     - global route, two rounds, outside the flow
     - -
     - -
     - -
     - 3,730
     - -
     - 111,746
     - 16,074
   * - `12 first routed database and sign-off run <12_first_route.rst>`_
     - 1800698 (RTL of 3018c89)
     - detailed route, GDS, whole sign-off run
     - -276.0 (sign-off)
     - -198,300 (sign-off)
     - -63.5 (sign-off)
     - 0
     - 0
     - 112,835
     - 16,232
   * - `13 frozen RTL routed with the rebuilt tree <13_frozen_route.rst>`_
     - f9cca0d (RTL of 2992184)
     - detailed route, GDS, views, whole sign-off run
     - -259.1 (sign-off)
     - -190,100 (sign-off)
     - +1.3 (extracted, FF)
     - 0
     - 0
     - 123,109
     - 16,551
   * - `14 core clock tree, three attempts <14_clock_tree.rst>`_
     - fd12c84 (on run 13's scan database)
     - clock tree, one global route
     - -97.0 (after repair)
     - -
     - +7.2
     - 7 g-cells of 1
     - -
     - -
     - -
   * - `15 closure build <15_closure.rst>`_
     - 87f46b8 to b540d05 (RTL of 843018c)
     - detailed route, ECO, GDS, views, whole sign-off run
     - -90.9 (sign-off)
     - -6,677 (sign-off)
     - -29.7 (SHIFT, sign-off)
     - 0
     - fail (the ECO's extraction)
     - 113,497
     - 15,728
   * - `16 ECO stages reworked <16_eco.rst>`_
     - af71233 (on run 15's routed block)
     - extraction apart, swaps, GDS, views, whole sign-off run; routed ECO tried twice
     - -90.9 (sign-off)
     - -6,677 (sign-off)
     - -29.7 (SHIFT, sign-off)
     - 0
     - 0
     - 113,497
     - 15,728
   * - `17 routed ECO, full reroute <17_eco_route.rst>`_
     - af71233 with ECO_ROUTE=1 (on run 16's swap database)
     - routed ECO, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - -80.1 (sign-off)
     - -6,544 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 113,629
     - 15,742
   * - `18 second routed ECO round <18_eco_round2.rst>`_
     - add4d18 (on run 17's routed block; RTL 843018c)
     - second routed ECO round, GDS, views, whole sign-off run (SIGNOFF FAIL on a stale pending row; slack open)
     - -75.8 (sign-off)
     - -3,141 (sign-off)
     - -0.8 (sign-off)
     - 0
     - 0
     - 114,669
     - 15,826
   * - `19 full rebuild for release 1.0 <19_release.rst>`_
     - 5d07b34 (RTL 843018c; stages up to the second round built by the same command at c7c585f)
     - every stage by ``make signoff`` at 14 threads, with swaps after the second routed round, GDS, views, own checks, switchover set, whole sign-off run (SIGNOFF OPEN; slack open)
     - -28.9 (sign-off)
     - -1,356 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 115,926
     - 15,917
   * - `20 four-way tree and M6/M7 guides, trial <20_tree_trial.rst>`_
     - 809cfbb and ef561c5 (RTL 843018c)
     - tree stage on run 19's scan database; trunk and H-tree nets of run 19's routed block rerouted from the new guides (0 violations)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `21 full rebuild for release 1.1 <21_release.rst>`_
     - ef561c5, clone moved to f34353f (testbench only) during routing (RTL 2b34a87)
     - every stage by ``make signoff`` at 11 threads, four-way tree on M6 and M7, R26, whole sign-off run (SIGNOFF FAIL: electrical; slack open)
     - -19.7 (sign-off)
     - -339 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 116,824
     - 16,275
   * - `22 final ECO on run 21's block <22_final_eco.rst>`_
     - 69460b1, sign-off again at 4ca7469 (RTL 2b34a87)
     - run 21's clone taken on by ``make signoff`` from stage 5_10 (final ECO by flavor swaps, no wire changed), whole sign-off run twice (second, with the pending rows removed: SIGNOFF PASS)
     - +1.9 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 116,824
     - 16,275
   * - `23 clean-checkout build of the final-ECO flow <23_release.rst>`_
     - 0c655a6 (RTL 2b34a87)
     - every stage by ``make signoff`` at 11 threads in a fresh clone, alone on the machine, whole sign-off run (SIGNOFF FAIL: slack, electrical); routing differs from run 21's from the first detailed-route iteration
     - -1.3 (sign-off)
     - -2.9 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 116,840
     - 16,277
   * - `24 one corner a session in the ECO stages <24_one_corner.rst>`_
     - a95d9cf and b96c769 (RTL 2b34a87); clean build of 15a2e7e stopped
     - clean ``make signoff`` of 15a2e7e stopped in its first detailed route; variant B: stages 5_8 to 5_11 of b96c769 on run 23's first-round block in a working copy, then the steps of ``make signoff`` after the ECO by hand (SIGNOFF PASS, not a clean build)
     - +1.9 (sign-off, variant B)
     - 0 (sign-off, variant B)
     - met (sign-off, variant B)
     - 0
     - 0
     - 116,856
     - 16,279
   * - `25 clean build of the one-corner ECO flow <25_release.rst>`_
     - 92fe3b9 (flow of b96c769, RTL 2b34a87)
     - every stage by ``make signoff`` at 11 threads in a clean clone, whole sign-off run (SIGNOFF FAIL: electrical, slew 0.325 ns at FF on 24 pins of one net)
     - +0.3 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 116,850
     - 16,280
   * - `26 slew target for nets of many sinks, trial <26_wide_slew.rst>`_
     - ff8de55 (RTL 2b34a87)
     - stages 5_8 to 6_gds of ff8de55 on run 25's first-round block in a working copy at 8 threads; sign-off with ``--only slack,electrical,clocks,routing,parasitics,corners`` (SIGNOFF PARTIAL, 6 passed; not a clean build)
     - +0.4 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - -
     - -
   * - `27 release 1.1 <27_release.rst>`_
     - a789f27 (flow of ff8de55, RTL 2b34a87)
     - every stage by ``make signoff`` at 11 threads in a clean clone, whole sign-off run (SIGNOFF PASS); ``check-physical`` fails on the core tree at SS
     - +4.0 (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 116,912
     - 16,290
   * - `28 rebuild of release 1.1 <27_release.rst>`_
     - 58f733a (flow and RTL as a789f27)
     - every stage by ``make signoff`` at 11 threads in a clean clone, whole sign-off run (SIGNOFF FAIL on slack)
     - -0.19 on 1 endpoint (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - -
     - -
   * - `29 wide-wire test net <29_wide_wire.rst>`_
     - (flow/wide_wire_test.tcl on the kit alone)
     - four test nets of 200 um, routed and extracted; 160 nm extracts as 32 nm, no legal via
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `31 setup classes <31_setup_classes.rst>`_
     - a789f27 (run 27's databases)
     - class table on the final block and at global route; skew step held to the tree's limits
     - -25.2 (held skew step)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `33 tree stage <33_tree_stage.rst>`_
     - d7be3af (run 27's scan database)
     - core tree variants up to the balance, M6 wire values
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `34 estimates <34_estimates.rst>`_
     - a789f27 (run 27's databases)
     - layer values fitted on the extraction; the second round's repair view
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `32 route repeat <32_route_repeat.rst>`_
     - a789f27 (run 27's global route)
     - detailed routing of the written global route, twice at 11 threads: same MD5
     - -
     - -
     - -
     - -
     - 11,468 after 2 iterations
     - -
     - -
   * - `35 early leaves <35_early_leaves.rst>`_
     - 8061d12 RTL, tree stage (run 30's scan database)
     - lookup registers' leaves on their taps: clock 21 to 23 ps earlier, skew 15 ps more; option left off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `36 global route repair <36_global_route_repair.rst>`_
     - 8a16bf2 (run 30's SHIFT hold database)
     - global route with setup repair on every endpoint toward 24 ps; stopped in hold repair
     - -104.5 (global route, fitted estimates)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `37 tree balance <37_tree_balance.rst>`_
     - 2687db1 (run 30's routed block)
     - final ECO's tree balance by flavor, FAST at SS: skew 87.1 to 78.3 ps, insertion 345.9 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `30 trial <30_trial.rst>`_
     - bd12876 (RTL 8061d12), final ECO of 2687db1
     - every stage by ``make signoff`` at 11 threads in a copy of the working tree, beside other work
     - -60.5 after the first ECO round (extracted)
     - -187
     - -
     - -
     - 0
     - 116,833
     - -
   * - `38 clean build <38_release.rst>`_
     - a337df0 (RTL a337df0)
     - ``make signoff`` at 14 threads in a fresh clone; sign-off FAIL on setup (-10.8 ps), FF slew (0.3204 ns) and the RTL comparison; check-physical PASS at SS, TT and FF
     - +5.2 (final ECO, flow's extraction); -10.8 (sign-off)
     - 0.0; -102.3
     - 6.9
     - -
     - 0
     - 116,106
     - -
   * - `39 round-robin trial <39_round_robin_trial.rst>`_
     - e5a87da (RTL e5a87da)
     - ``make signoff`` at 14 threads, stopped after global route; the RTL comparison's cause found on synthesized variants
     - -163.7 (global route)
     - -46,559
     - -9.7
     - -
     - -
     - 103,822
     - -
   * - `40 trial <40_trial.rst>`_
     - 865bbc4 (RTL a8e9e6e)
     - second ECO round's repair (its view); synthesis to global route at 7 threads, then 9
     - -76.7 (second ECO round's repair)
     - -150
     - -
     - -
     - 0 (detailed route)
     - 103,928
     - -
   * - `41 group predecodes <41_group_predecodes.rst>`_
     - 865bbc4 with 768 predecode copies (not committed)
     - global route at 7 threads
     - -148.9 (global route)
     - -103,971
     - -
     - -
     - -
     - 106,291
     - -
   * - `42 dequeue predecode copies <42_dequeue_copies.rst>`_
     - 211ecee with 256 predecode copies (not committed)
     - global route at 6 threads
     - -109.9 (global route)
     - -34,787
     - -
     - -
     - -
     - 104,231
     - -
   * - `43 commit copies <43_commit_copies.rst>`_
     - b082d00 (RTL b082d00)
     - ``make signoff`` at 14 threads, stopped after global route
     - -243.0 (global route)
     - -94,300
     - -10.0
     - -
     - -
     - 104,370
     - -
   * - `44 load centroids <44_load_centroids.rst>`_
     - 9ef8960 with the predecode registers moved after global placement (not committed)
     - global route at 7 threads
     - -190.4 (global route)
     - -87,421
     - -
     - -
     - -
     - 103,928
     - -
   * - `45 register skew probe <45_register_skew_probe.rst>`_
     - 9ef8960 (RTL a8e9e6e), run 40 repeated
     - threshold-voltage swaps on the routed block at 7 threads
     - -99.4 (swaps)
     - -952
     - -
     - -
     - 0 (detailed route)
     - 103,928
     - -
   * - `46 commit stage <46_commit_stage.rst>`_
     - 92f0520 (RTL 92f0520)
     - ``make signoff`` at 14 threads, stopped after global route, continued to the second ECO round's repair
     - -5.8 (second ECO round's view; -133.9 at global route)
     - -66
     - -
     - 1
     - -
     - 105,564
     - -
   * - `47 table region <47_table_region.rst>`_
     - 84eda7a with the queue table's registers in a placement region (not committed)
     - placement at 14 threads, stopped in its repair
     - -125.2 (placement repair, unfinished)
     - -311,014
     - -
     - -
     - -
     - 105,564
     - -
   * - `48 final sign-off <48_final_signoff.rst>`_
     - 4fe02a4 (RTL 92f0520), run 46's stage outputs
     - final ECO, finish, views, own checks, switchover, ``signoff run``: SIGNOFF FAIL on FAST setup alone
     - -5.0 (sign-off)
     - -37.7
     - 2.4 (sign-off, SHIFT at FF)
     - -
     - 0 (sign-off drc and routing pass)
     - 105,564
     - 16,912
   * - `49 touch-up <49_touch_up.rst>`_
     - 0792258 (RTL 92f0520), run 48's stage outputs
     - touch-up round (one repeater), finish, views, own checks, switchover, ``signoff run``: SIGNOFF PASS
     - +1.3 (sign-off)
     - 0
     - 2.4 (sign-off, SHIFT at FF)
     - -
     - 0 (detailed route; sign-off drc and routing pass)
     - 105,564
     - 16,913
