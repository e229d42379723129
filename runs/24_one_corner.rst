Run 24: one corner a session in the ECO stages
==============================================

Run 23 (``runs/23_release.rst``) failed sign-off on FAST setup (-1.3 ps) and on slew at FF
(0.3322 ns), both traced to the final ECO's readings in sessions with several corners loaded.
This record covers the work on those causes: what a session with several corners reads, the
final ECO rebuilt on sessions of one corner, and two changes to the second ECO round's slew
repair, each tried on run 23's databases in working copies (not clean builds). A clean-checkout
``make signoff`` of 15a2e7e was started and stopped (below). All figures here come from runs
outside ``make signoff`` on copies of run 23's build folder, unless a line says otherwise.

What a session with several corners reads
-----------------------------------------

The same database (run 23's ``5_11_eco.odb``) and SPEF (``5_8_eco_route.spef``), FAST
constraints, read in sessions that load different corner sets (``OPEN_CORNERS``):

.. list-table:: Slew at ``_112502_/B`` (ps, late rise), worst hold at FF and setup at SS (ps)
   :header-rows: 1

   * - corners loaded, in order
     - slew for FF
     - slew for SS
     - hold at FF
     - setup at SS
   * - FF alone
     - 332.2
     - (not loaded)
     - 6.4
     - (not loaded)
   * - SS and FF
     - 290.9
     - 304.5
     - 5.1
     - -1.3
   * - FF and SS
     - 332.2
     - 347.7
     - 6.4
     - -39.6
   * - SS, TT and FF
     - 290.9
     - 304.5
     - 5.1
     - -1.3
   * - sign-off (one corner a run)
     - 332.2
     - under 320 (no pin over)
     - 6.4
     - -1.3

In these readings the first corner loaded reads as sign-off does, and the corners after it do not
(FF first: SS setup -39.6 ps against -1.3; SS first: FF slew 290.9 ps against 332.2 and FF hold
5.1 ps against 6.4). In sessions of one corner the same database reads as sign-off does, to 0.1
ps: hold 6.4 ps at FF and 9.5 ps at TT (sign-off 6.399 and 9.455), setup 173.1 ps at FF, 116.6 ps
at TT and -1.3 ps at SS (sign-off 173.136, 116.586 and -1.280). The flow's corner notes said
this for a generated clock's latency; it holds for slews and for hold at FF too.

Final ECO on sessions of one corner (a95d9cf)
---------------------------------------------

``flow/eco_final.tcl`` now reads one corner a session:

- the slew step runs three times, at FF, then SS, then TT (``5_10_eco_slew_ff``, ``_ss``, and
  ``5_10_eco_slew``), and stops if given more than one corner;
- the skew step reads setup at SS alone and starts two sessions of its own, FF alone and TT
  alone (step ``serve``), which make each swap that it tries and answer the worst hold slack and,
  for a clock buffer, the worst clock slew on its sinks; a swap is kept when setup at SS improves
  and hold at FF and at TT stays at or above the floor; swaps refused are printed with their
  readings;
- the hold floor is 2 ps at FF and TT (it was 5 ps, set while the step read FF with SS and TT
  loaded); no wire changes after this step, and one-corner sessions read sign-off's hold to 0.1
  ps.

The corner servers were seen to fail: a server given an unknown instance or an unknown command
answers with an error and exits 1, and a skew step whose server command ends at once stops with
"the ff server ended without an answer".

On run 23's swapped database (``5_9_eco.odb``), in a working copy with 4 threads:

- slew at FF: 127 pins over the 310.4 ps target; ``wire44530`` and ``wire44524`` to SLVT; after
  the swaps ``_112502_/B`` still reads 332.2 ps (the wire's slew, below); SS and TT swap nothing;
- skew: FAST setup at SS -20.1 to -2.3 ps (pass 1, 40 swaps) to +3.1 ps (pass 2, 11 swaps), TNS 0;
  46 cells swapped (27 registers to SLVT, 19 clock buffers one flavor slower); hold 3.5 ps at FF
  and 7.1 ps at TT; the swap that run 23 refused (``clock_leaf_257`` LVT to RVT, -1.3 to +0.6 ps)
  reads hold 2.7 ps at FF alone;
- SHIFT: no swap taken back.

.. list-table:: Run 23's block after the new final ECO, one corner a session (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - FAST
     - 3.1
     - 115.6
     - 172.6
     - 13.8
     - 7.1
     - 3.5
   * - SLOW
     - 79.2
     - 225.8
     - 305.6
     - 13.8
     - 7.1
     - 3.5
   * - SHIFT
     - 2433.2
     - 2820.4
     - 3052.5
     - 3.1
     - 6.7
     - 3.5

So the setup miss of run 23 closes on its own block. Its slew miss does not: ``_112502_/B`` and
21 more B pins of ``net44524`` (103 sinks in a 20 x 13 um box, driven by ``wire44524``, SLVT,
with about 10 ps at its output) and 8 SE pins of ``net44530`` (81 sinks, ``wire44530``, BUFx24
SLVT) read up to 332.2 and 327.3 ps at FF. Both nets were made by the second round's slew repair
(``repair_design``), which read them on estimates: ``_112502_/B`` reads 84 ps at FF on the
placement estimate and 235 ps on the global route's, against 332.2 ps extracted after the reroute.
A flavor swap after the reroute cannot reach a wire's slew, so the second round has to change.

Second round, trial 1: a fanout bound (a95d9cf)
-----------------------------------------------

a95d9cf bounded the second round's slew repair to 64 sinks a net. Tried on run 23's first-round
block (``5_7_eco_route.odb`` and its SPEF; stages 5_8 to 5_11 with 4 threads): 34 nets were over
64 sinks; ``repair_design`` put 109 buffers on 85 nets, most of them BUFx2 and BUFx3 of the LVT
flavor ahead of clock gates' SE pins, and the repair's estimates then read 2,405 pins over the
limit, which 37 upsized drivers took to none. After the full reroute (95 min, 0 violations) the
FF slew step read 188 pins over the target; with their BUFx2 and BUFx3 drivers swapped to SLVT,
SE pins of ``u_return_crossing.u_output_gate`` and the walkers' gates still read up to 377.4 ps
at FF, and the SS step left 1,166 pins over the limit. The bound made the slew much worse and was
dropped. The final ECO's skew step closed setup on this block too: -20.1 to +3.0 ps, TNS 0, hold
6.0 ps at FF and 9.2 ps at TT, no SHIFT take-back.

Run 24: a clean build stopped
-----------------------------

``make signoff SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record`` in a fresh clone of 15a2e7e (the flow
of a95d9cf, pending rows for slack and electrical taken out) started at 02:35 and was stopped in
its first detailed route (5_5_route) after 1 h 30 min, once trial 1 had shown that the fanout
bound in its second round leaves SE pins far over the slew limit. Its outputs matched run 23's
byte for byte through synthesis, floorplan, grid, placement, scan, tree and SHIFT hold;
``5_4_global_route.odb`` differs, as between runs 21 and 23.

Second round, trial 2: slew repair with FF alone (b96c769)
----------------------------------------------------------

The second round's test enable slew repair now runs in a session of FF alone ahead of the repair
step (``5_8_eco_slew``): it lists the pins over the limit less 10% (288 ps) with the test inputs
held as in FAST, then frees them and takes those pins and every SE pin over that target, and
works to that target with ``repair_design``, driver upsizing (three rounds) and load splitting
(groups of at most 16 sinks within 10 um behind a BUFx6f); tie nets are left out, since sign-off
does not time a constant. The repair step of the round then leaves the test enable slew alone.
On run 23's first-round block, FF alone reads 253 pins over 288 ps with the test inputs held and
126 over 320 ps with them free, where run 23's repair session (SS and FF) read 59 over 320 ps.

Two variants were run side by side on run 23's first-round block, 7 threads each:

- A: with a fanout bound of 64 and without BUFx2, BUFx3 and BUFx4 for that repair;
- B: without a fanout bound (the flow of b96c769).

.. list-table:: Second round's slew step and what the reroute left (FF, with the flow's SPEF)
   :header-rows: 1

   * - item
     - A (fanout bound, no BUFx2 to BUFx4)
     - B (b96c769)
   * - ``repair_design``
     - 81 fanout and 8 slew violations, 94 buffers on 84 nets
     - 11 slew violations, 3 buffers
   * - upsizing, splitting
     - 3 drivers; 4 buffers on 2 nets
     - 10 drivers; 27 buffers on 10 nets
   * - pins over the target after the step
     - none but the tie net's 64
     - none but the tie net's 64
   * - full reroute at 7 threads
     - 60 min, 0 violations
     - 61 min, 0 violations
   * - pins over 310.4 ps in the final ECO's FF step
     - 81; SE pins of ``u_return_crossing.u_output_gate`` behind ``fanout44566`` (a BUFx4f that
       the fanout repair put in) at up to 374.3 ps after its swap to SLVT
     - none but the tie net's (48 over 320 ps with ``scan_enable`` free); no driver swapped

Variant A fails on the same kind of net as trial 1 (a fanout buffer ahead of clock gates' SE
pins, at 374.3 ps), so a fanout bound stays out; it was stopped after its FF slew step. Variant B
is the flow of b96c769. Its stages on run 23's first-round block:

- second round's repair: FAST setup at SS -18.9 ps before, +10.1 ps on its estimates after (hold
  at FF 10.0 ps); after the full reroute -22.8 ps, after the swaps (5_9) -18.9 ps;
- final ECO: the slew steps at FF, SS and TT leave no pin over the target but the tie net's (SS
  swapped one driver); the skew step takes FAST setup at SS from -18.9 ps to -1.8 ps (pass 1, 35
  swaps) and +1.9 ps (pass 2, 6 swaps), TNS 0, with hold 5.5 ps at FF and 7.2 ps at TT; 38 cells
  swapped (22 registers to SLVT, 16 clock buffers one flavor slower); SHIFT: no swap taken back.

Sign-off of variant B's block
-----------------------------

On variant B's ``5_11_eco.odb``, the steps of ``make signoff`` after the ECO were run by hand in
the working copy (finish and pictures, views three at a time, then the own checks, the switchover
set and ``signoff run signoff/dqp.toml -j 8`` side by side, with the pending list of this
commit). Sign-off ended::

    SIGNOFF PASS dqp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This is not a clean-checkout build: the block is run 23's first-round block with the second
round, the swaps and the final ECO of b96c769 on top, in a copy of run 23's build folder.

.. image:: images/route_24.png
   :width: 600

Routed wires of variant B's ``6_final.odb`` (``make route-image``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - item
     - run 23 (clean build)
     - run 24, variant B (run 23's first-round block)
   * - setup FAST at SS, TT, FF (ps)
     - -1.3, 116.6, 173.1
     - 1.9, 117.2, 173.2
   * - setup SLOW at SS (ps)
     - 79.2
     - 81.2
   * - hold FAST at FF, SS, TT (ps)
     - 6.4, 16.9, 9.5
     - 5.5, 14.0, 7.2
   * - hold SHIFT at FF, SS, TT (ps)
     - 5.0, 2.9, 7.0
     - 4.3, 3.3, 6.7
   * - worst slew (ns, limit 0.32)
     - 0.3322 at FF, 30 pins over
     - 0.3104 at SS (``u_core.u_reorder.u_commit_gate.u_cell/SE``), 0.2944 at TT, 0.3011 at FF;
       none over
   * - clock slew, power, IR drop
     - 59.1 ps, 90.53 mW, 1.91%
     - 59.2 ps, 90.53 mW, 1.91%
   * - cells placed, utilization
     - 116,840, 58.1%
     - 116,856, 58.1%
   * - routing, DRC, LVS, gatesim, bench, mutants, coverage
     - pass
     - pass (0 router and 0 DRC violations; mutants 28 of 30 and 19 of 20; 99.37% of lines,
       99.06% of branches)

Own checks on that block: switchover set 44 of 44 (shortest pulse 444 ps), scan shift (16
chains), four-state reset (30 checks), views, SDC read-back (FAST setup 132.4 ps and hold 7.2 ps
in both readings) and Liberty clock arcs (150 arcs) pass; ``check-physical`` fails at SS only, as
before: the core tree reads 363.3 ps and 94.0 ps in FAST (361.6 and 94.5 in SLOW) against 350
and 80; TT (292.3, 77.2) and FF (256.4, 69.5) pass.

Stage times
-----------

In the working copies, with other runs beside them: the second round's FF slew step 2.7 min, its
repair 4.4 min, SHIFT list and buffers 1.2 and 2.0 min, full reroute 61 min at 7 threads; the
final ECO's three slew sessions 1.3 to 1.4 min each and the skew step with its two corner
servers 4.5 min at 7 threads; the steps of ``make signoff`` after the ECO 37 min.

Not done
--------

- Release 1.1 is not marked: no clean-checkout ``make signoff`` of the current flow has run to its
  end. Run 24 was stopped, and variant B's pass is on run 23's first-round block in a working
  copy. Routing does not repeat from one clean build to the next (run 23 against run 21), so a
  clean build gives another block, on which these steps have not run.
- The first ECO round's repair, the tree and the routing stages still read FF in sessions with SS
  loaded first; only the ECO stages named above moved to one corner a session.
- Variant A and trial 1 were stopped after their slew readings; their setup after the final ECO
  (trial 1: +3.0 ps) comes from the skew step's own reading, not from sign-off.
- The core tree at SS (pending row ``physical``), as in runs 21 to 23.
