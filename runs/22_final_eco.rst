Run 22: final ECO on run 21's routed block
==========================================

Run 22 adds the final ECO (``flow/eco_final.tcl``, stages 5_10 and 5_11 of ``flow/backend.mk``)
to run 21's flow and runs it on run 21's own databases. It answers run 21's two failing sign-off
items at their causes, by threshold-voltage swaps alone, so that no wire of the routed block
changes after its last extraction:

- Electrical (two SE pins of queue-table clock gate clones at 0.3228 ns against 0.32 ns at FF):
  the driver of each net with a pin over 97% of the limit goes to its SLVT twin (``slew`` step).
- FAST setup (-19.7 ps at SS on 33 endpoints, all launched by
  ``u_core.u_command_intake.lookup_low``; all-SLVT data paths, capture clock 31 ps ahead of the
  launch clock after the common-path credit): the capture clocks move later by swaps of the clock
  buffers above the failing registers to slower flavors, and the capture registers go to SLVT,
  each swap kept only when it helps setup and keeps hold and the clock slew (``skew`` step); swaps
  on SHIFT paths whose hold at FF falls under 2 ps go back (``shift`` step).

How it was run
--------------

Run 21's clone (``make signoff`` of ef561c5 moved to f34353f, whose flow, RTL and constraints are
those of ef561c5) was moved to 69460b1. Since f34353f only ``flow/eco_final.tcl`` (new),
``flow/backend.mk`` and a new section ECO3 of ``flow/backend_settings.tcl`` changed in the flow,
and the section stamps of every earlier stage read the same, so ``make signoff
SIGNOFF_THREADS=3 SIGNOFF_JOBS=4 SIGNOFF_OPTIONS=--record`` rebuilt only 5_10 onward: the final
ECO, finish, GDS, pictures, views, the own checks, the switchover set and sign-off. This is not a
clean-checkout build: run 22 is evidence for the final ECO on run 21's block, and release 1.1
needs one ``make signoff`` of this flow in a clean clone.

That sign-off ended::

    SIGNOFF FAIL dqp (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each of the two fails reads ``nothing fails under the pending row ... remove the row``: slack and
electrical pass on every item, and the pending list still named them. The rows were removed
(4ca7469) and ``signoff run signoff/dqp.toml -j 8 --record`` was run again on the same database
in the same clone, with its own output folder (``build/signoff/dqp_r22b``), and ended::

    SIGNOFF PASS dqp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack read 54 of 54 items and electrical 20 of 20. ``lock`` is not applicable because the clone
has no lock folder beside it; the limits that sign-off applied are those of
``signoff/dqp.limits.toml`` in the repository.

Trials before the stage was written
-----------------------------------

On copies of run 21's 5_9 database with its 5_8 SPEF, outside ``make``:

1. Buffers on the slew nets, with only the changed nets routed again: the pins over 97% of the
   limit (11 SE pins on 3 nets, with ``scan_enable`` free) got their nearby sinks behind 4
   ``BUFx6f`` buffers, legalized with every other cell held, and only those 7 nets were routed
   again (old wires kept). The detailed router stopped twice with DRT-1231 on neighbouring
   registers (``u_notice_intake.read_high_reg[13]/SE``, ``u_queue_table.count_one_reg[2979]/SE``),
   whose nets then lost their wires too, and its third attempt ended after 64 iterations at 322
   violations against the old wires (145 shorts, 98 end-of-line keep-out, 26 metal spacing, 25 cut
   spacing, 20 end-of-line spacing, 8 cut shorts), 12 minutes a try. Given up; the slew step swaps
   drivers instead.
2. With ``scan_enable`` and ``scan_mode`` both free, 136 pins read over 90% of the limit, 64 of
   them the write-mask pins of ``u_return_crossing.storage[2]``'s macro on one tie-high net (329.7
   ps in that session, not over the limit in sign-off). The stage frees ``scan_enable`` only, takes
   only SE pins from that reading, and leaves tie nets alone.
3. The driver swap on sign-off's own FF timing of run 21 (its SPEF and Liberty): ``load_slew35896``
   from ``BUFx16f`` RVT to SLVT took ``u_cell_clone4/SE`` from 322.85 to 319.34 ps.
4. The skew step as written: FAST setup -19.7 to +1.9 ps in three passes, hold at FF 7.8 to 6.3
   ps, 31 swaps; the SHIFT step took none back (SHIFT hold at FF 4.4 ps).

Final ECO in run 22
-------------------

.. list-table:: Stages (3 threads)
   :header-rows: 1

   * - stage
     - result
     - time
   * - 5_10_eco_slew
     - 3 drivers RVT to SLVT (``load_slew35896`` and ``load_slew44509``, ``BUFx16f``;
       ``wire35920``, ``BUFx24``) for 11 SE pins over 310.4 ps; none of them over it afterwards
     - 2.2 min
   * - 5_11_eco_skew
     - 31 swaps in three passes: setup at SS -19.7 to -2.5 to +1.9 ps, TNS -338.6 to 0 ps, hold at
       FF 7.8 to 6.3 ps (SS, TT and FF in one session)
     - 12.9 min
   * - 5_11_eco_shift
     - SHIFT hold at FF 4.4 ps; no swap taken back
     - 1.5 min
   * - finish, GDS, pictures, views (three at a time)
     - unchanged wires: the routed picture is the same file as run 21's (``runs/images/route_21.png``)
     - 1.7, 0.3, 0.1, 4.1 min

.. list-table:: Swaps of the skew step (``build/dqp/5_11_eco_swaps.txt``)
   :header-rows: 1

   * - cells
     - from
     - to
     - where
   * - 14
     - ``SDFHx1`` LVT
     - SLVT
     - capture registers: ``events_reg[2..4]``, line cache ``bank_address[2]`` bits 1, 2, 4 and 5,
       ``pointer_address`` bits 1, 3, 4 and 5, a bank's ``chip_enable_reg``, two extension
       tracker hand-off registers
   * - 8 leaf buffers
     - ``BUFx5`` SLVT
     - LVT (7), RVT (1, ``clock_leaf_105`` above ``events_reg[2]``)
     - leaves above those registers
   * - 5 local buffers
     - ``BUFx8``, ``BUFx24``, ``BUFx6f`` SLVT
     - LVT
     - ``clock_local_173``, ``_174``, ``_176``, ``_77``, ``_87``
   * - 4 taps
     - ``BUFx8``, ``BUFx24``, ``BUFx16f`` SLVT
     - LVT
     - ``clock_htree_2_13``, ``_39``, ``_45``, ``_50``

The worst FAST path after the skew step is still launched by the lookup registers
(``lookup_low_reg[15]`` to ``u_line_cache.bank_address[2]_reg[0]``, +1.9 ps): its capture register
stays LVT and its leaf SLVT, since either swap took hold at FF under the 5 ps floor (2.0 and 4.0
ps in the trial).

Sign-off figures
----------------

From the first sign-off of run 22 (``make signoff``); the second, after the pending rows went,
read the same database.

.. list-table::
   :header-rows: 1

   * - item
     - run 21
     - run 22
   * - setup FAST at SS, TT, FF (ps)
     - -19.7, 121.5, 176.0
     - 1.9, 121.5, 176.0
   * - setup SLOW at SS (ps)
     - 80.4
     - 80.4
   * - hold FAST at FF, SS, TT (ps)
     - 7.4, 22.0, 12.3
     - 7.2, 22.0, 12.3
   * - hold SHIFT at FF (ps)
     - 4.3
     - 4.4
   * - worst slew (ns, limit 0.32)
     - 0.3228 at FF on ``u_cell_clone4/SE``, 2 pins over
     - 0.3193 at FF on the same pin, none over
   * - clock slew at TT, port-register skew FAST SS
     - 59.0 ps, 19.4 ps
     - 59.0 ps, 19.8 ps
   * - power, IR drop VDD/VSS
     - 90.54 mW, 1.91/1.74%
     - 90.52 mW, 1.91/1.74%
   * - cells placed, SLVT share
     - 116,824, 11.0%
     - 116,824, 11.0%

The hold figure of 7.2 ps at FF stands beside the skew step's own reading of 6.3 ps with SS, TT
and FF loaded in one session.

Own checks
----------

``make signoff``'s own checks on run 22's final netlist and database: switchover set 44 of 44,
scan shift (16 chains), four-state reset, views, SDC read-back (FAST setup 136.6 ps, hold 12.3 ps
in both readings) and Liberty clock arcs pass. ``check-physical`` fails as in run 21, at SS only:
the core tree reads 363.3 ps and 94.0 ps in FAST (361.7 and 94.5 in SLOW) against 350 and 80, the
same extremes as run 21, since no swap sits on the latest or the earliest sink's branch; TT (292.3,
77.1) and FF (256.3, 69.3) pass.

After run 22: launch registers
-----------------------------

b589d75 lets the skew step also try the launch register of each failing path at SLVT. Trials of
the step alone (outside ``make``, 6 threads):

- run 21's block (run 22's 5_10 database): the same 31 swaps as run 22, since its lookup
  registers are SLVT already; +1.9 ps, hold 6.3 ps at FF. Run 22's result stands for this flow.
- run 19's block (release 1.0's 5_9 database and SPEF, binary tree): FAST setup -28.9 to -7.0 ps
  in three passes (121 swaps; -8.7 ps without the launch registers), hold 3.4 to 5.2 ps; the worst
  path left runs from ``lookup_low_reg[6]`` to ``u_line_cache.write_refused_reg``, with both
  registers SLVT and the clock buffers above the capture register at LVT, one step short of the
  hold floor. So on a block whose routing differs the step can end short of zero.

Not done
--------

- No clean-checkout ``make signoff`` of this flow has finished. One was started in a fresh clone
  of 69460b1 at 12 threads beside run 22; the kernel ended its first detailed route for want of
  memory (23.6 GB resident, with run 22's sign-off, its DRC and a CI run beside it on 47 GB), and
  it was not started again, since it could not end before this record was written.
- Repeatability, read so far up to the SHIFT hold stage: a clean clone of 0eb6dd5 built at 11
  threads (``make BUILD_DIR=build/dqp THREADS=11 build/dqp/5_3_scan_hold.odb``) gave files
  byte-identical to run 21's: the synthesized netlist, the floorplan, grid, global and detailed
  placement, scan, tree and SHIFT hold databases (MD5). Routing and the ECO rounds were not
  repeated; if they repeat too, one ``make signoff SIGNOFF_THREADS=11`` on a clean checkout gives
  run 22's database, in about 4.8 hours with nothing else on the machine.
- The skew step reached +1.9 ps against its 5 ps target; on another routed block it may end short
  of zero.
- The slew step's margin (3%) serves because no wire changes after it; a net whose pins stay over
  the limit after its driver's swap is only reported by the step, not repaired.
