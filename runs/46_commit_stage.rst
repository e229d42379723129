Run 46: the commit a cycle after the refusal, through the first ECO round
=========================================================================

Run 46 is ``make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record`` in the main checkout at
92f0520, with an empty build folder. The RTL commits a retired word a cycle after its refusal,
decided from the line cache's D2 registers, offers the walker to C1 ahead of the commit, gives the
tracker's handoff queue eight slots and reads the refusal from the queue table as one folded bit
(design review, R38). The flow and constraints are those of run 40. Beside it ran two CI runs at
low priority. The build was stopped when detailed routing had started, because global route read
-133.9 ps with 956 failing endpoints. Run 47 was built in a clone meanwhile. Then ``make signoff``
with the same options was started again in the same checkout, with the RTL, flow and constraints
unchanged and every stage output kept, and it continued from detailed routing. It was stopped
again in the final ECO's skew step, at the end of the session's time. It is not a clean
build.

.. list-table:: FAST setup at SS (ps)
   :header-rows: 1

   * - stage
     - run 46
     - run 40 (RTL a8e9e6e)
   * - synthesis, cells
     - 105,564
     - 103,928
   * - placement, after repair
     - -8.8, TNS -2,904 (repair's view)
     - -16.8
   * - tree stage, after repair
     - -43.4, TNS -5,531
     - -50.8, TNS -3,176
   * - global route, before and after repair
     - -205.9, TNS -160,720; -133.9, TNS -36,410
     - -277.3; -97.3, TNS -18,985
   * - routed, extracted
     - -130.8, TNS -32,257
     - -124.1, TNS -12,105
   * - after the swaps on the routed block
     - -59.7, TNS -2,208
     - -99.4, TNS -952
   * - first ECO round's repair (its view)
     - -13.0, TNS -235
     - -82.0, TNS -154
   * - after the first round's reroute, extracted (the second round's start)
     - -11.9, TNS -174
     - -83.8, TNS -203
   * - second ECO round's repair (its view)
     - -5.8, TNS -66
     - -76.7, TNS -150
   * - after the second round's reroute, extracted, and its swaps
     - -21.9, TNS -1,321; -21.9, TNS -1,296
     - -

Global route left one spot of overflow (capacity 22, usage 23 at (132.8, 63.3) um). The stage took
55 min, and the stages before it 45 min.

.. list-table:: Endpoints under +25 ps at global route by class (``scripts/endpoint_classes.tcl``, ps)
   :header-rows: 1

   * - class
     - run 46, endpoints
     - run 46, worst
     - run 40, worst
   * - a, line cache bank address
     - 4
     - -88.6
     - -36.9
   * - b, pointer address
     - 1
     - -29.5
     - -40.2
   * - c, bank enable and write
     - 4
     - -89.8
     - -19.0
   * - d, write refused, committed
     - 1 (``write_refused`` alone)
     - -86.1
     - -88.2
   * - e, pointer enable and write
     - 1
     - -20.9
     - -34.3
   * - f, event bits
     - 2
     - -52.2
     - -10.0
   * - g, command status
     - 2
     - -51.5
     - -9.1
   * - h, extension tracker (``state_reg`` to ``candidate_queue_reg``)
     - 542
     - -94.7
     - -36.7
   * - i, queue table (``done_entry_reg`` to an entry's clock gate)
     - 542
     - -72.4
     - -53.1
   * - j, other (``u_notice_intake.notice_count_reg[11]`` from ``read_low_reg[9]``)
     - 638
     - -132.0
     - -77.5

What the change did:

- ``write_committed_reg`` has left the failing endpoints. It is loaded from D2 registers, and its
  loads in the queue table, the walkers and the read issue start from a register, as before.
- ``write_refused_reg`` now has the same path as the dequeue's bank use: its path of 916.0 ps
  against 915.3 ps for ``d2_use_reg[0]``, both from ``lookup_low_reg[8]``. The folded read took
  the conflict logic off the end of the read (AO222, AOI21 and NOR2 with three buffers in run
  40), and class d is no longer a class of its own.
- The walkers' early candidates and the commit stage time well: ``candidate_early_reg`` +20.2 ps,
  the walkers' ``picked_reg`` +27.3 ps and more, and no commit stage register under +25 ps.

What global route showed: the whole block read worse there than run 40, and no class was near
+24 ps. The dequeue's read into the line cache (classes a, c and d) lost about 50 to 70 ps against
run 40 on the same path: the predecode wire from ``lookup_low_reg[8]`` takes 250 ps and six
buffers, and the group result crosses to the line cache through four more buffers and a wire with
103 ps of slew. Classes h, i and j lost 20 to 58 ps. The global route repair ran 868 moves on 5% of
the failing endpoints and stopped at -155.6 ps in its own view (``u_core.u_reorder.ra_tail_reg[1]``).

What the later stages showed: with no class left that gates cannot reach, the swaps and the first
ECO round took the block from -130.8 ps to -11.9 ps, where run 40 stayed near -80 ps on class d.
The worst endpoints after the swaps, on the routed block with its extraction:

.. list-table:: Endpoints under +25 ps after the swaps by class (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - a, line cache bank address
     - 4
     - -42.0
   * - b, pointer address
     - 1
     - -36.9
   * - c, bank enable and write
     - 4
     - -42.6
   * - d, write refused
     - 1
     - -36.4
   * - e, pointer enable and write
     - 1
     - -28.4
   * - f, event bits
     - 2
     - +0.1
   * - g, command status
     - 2
     - -3.4
   * - h, extension tracker (``commit_low_reg[4]`` to a handoff slot)
     - 335
     - -16.1
   * - i, queue table
     - 103
     - -17.9
   * - j, other (``u_refill_scheduler.pick_queue_reg[0]`` from an entry's ``fill_reg``; the notice count)
     - 166
     - -59.7

After the first round the worst endpoint is ``u_core.u_notice_intake.notice_count_reg`` (237
endpoints under 0 ps in the second round's view), and after the second round's repair
``u_core.u_extension_tracker.handoff_address_slot`` (-5.8 ps, 125 endpoints, hold +10.0 ps).
Run 38 read -7.3 ps in the same view and signed off at -10.8 ps. Detailed routing ended at 0 violations in both
full reroutes (57,793 after the first iteration of the first). Each reroute took 50 min at 14
threads.

.. image:: images/units_46.png

The registers by unit at global route (``scripts/unit_map.tcl``), as ``images/units_40.png`` for
run 40: the queue table's registers still spread from x = 3 to 250 um (3,629 of 7,687 west of
x = 75 um, 2,508 east of x = 150 um).

.. image:: images/route_46_global.png

The block at global route (``flow/image.tcl`` on ``5_4_global_route.odb``, scaled to 900 pixels).

The testbench passed all twelve runs at 16 and 24 walkers on this RTL, with 0.511 dequeues per
cycle sustained at 16 walkers (0.577 at 24) and 1.000 in bursts. The CI run of 84eda7a passed
mutants 27 of 30 and 19 of 20 (the same survivors #1, #4, #10 and #94 as before) and coverage
99.40% of lines and 99.08% of branches, and sign-off's RTL comparison passed on its placed
database.

Not run: the final ECO's skew and SHIFT steps, finish, the views, the own checks, the switchover
set and ``signoff run``. The stage outputs through the final ECO's slew steps are kept in the
build folder, so ``make signoff`` continues from the skew step if the folder survives. The second
reroute lost 16 ps against its repair's view (run 38: 0.2 ps in the first round).
