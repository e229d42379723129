Run 18: second routed ECO round
===============================

Run 18 takes run 17's routed block (``5_7_eco_route.odb``, ``runs/17_eco_route.rst``) through a
second routed ECO round (``5_8``, ``flow/eco.tcl`` with ``ECO_ROUND=2``), then fill, GDS, views,
the own checks, the switchover set and a full ``signoff run -j 8 --record``. The round reads the
SPEF of run 17's block from a session of its own, so every net that the repair leaves alone is
timed on its extracted parasitics, and it works on the causes that run 17's record named for each
class. Commits: e636a33 and add4d18 for the flow (the second round, and insert_buffer's location in
microns); the stages up to ``5_7`` are run 17's, built with af71233.

.. image:: images/route_18.png
   :width: 600

The picture shows the routed wires of run 18's ``6_final.odb`` (``make route-image``).

Causes and fixes
----------------

- **Input ports (211 endpoints, -47.0 ps).** ``rsp_ready`` reaches the response buffer's clock gate
  clones, which the tree clocks one leaf level and a gate delay ahead of the registers' mean. The
  port budget counts from that mean, so the enables lost 92 ps. Their registers were clocked about
  50 ps ahead of the ungated ones and launch paths with 530 to 660 ps of setup slack. The round
  puts delay buffers (BUFx2, R flavor) ahead of each failing gate's clock pin, measured one at a
  time at SS, up to 10 ps past zero on the enable, at most 70 ps, and leaving 60 ps of slack on
  what the gate's registers launch. 144 gates of the response buffer took 209 buffers (79 one, 65
  two), 29.3 to 57.4 ps each gate. 47 gates that needed under half a buffer were left to the
  repair.
- **Reorder buffer (88 endpoints, -80.1 ps) and line cache (49, -45.0 ps).** The first round
  repaired them on global-route estimates for the nets it changed and reached -42.7 ps, which the
  extracted block read as -80.1. This round repairs every failing endpoint to a 10 ps margin on
  the extracted parasitics: 366 cells resized (212 of them to another flavor), 12 buffers, 107 pin
  swaps. The repair's estimate was -7.4 ps with 17 endpoints failing and TNS -49 ps.
- **Hold.** The gate skew moves the response registers' clocks later, so hold repair (FAST, SS and
  FF) put in 802 buffers, most ahead of the scan inputs of those registers. SHIFT's hold was
  listed on the repaired block with FF alone and had no miss, so no SHIFT delay buffer went in.
- **Slew (35 pins, worst 0.380 ns).** repair_design left them as they were. Resizing each driver
  to its next size fixed four pins; 27 test enable pins hang on a BUFx24 with 80 loads, and 7 pins
  sit 92 um from a BUFx6f. Their sinks were split into groups of at most 16, each behind a BUFx6f
  at the group's centre (6 buffers), and the estimate read no slew violator.

Every wire was then removed and routed again from the guides of the incremental global route,
as in run 17: 113,142 nets, 0 violations after 58 minutes at 8 threads (51,980 violations
after the first iteration, 10,094, 8,587, 423, 6 and then 0).

A first trial failed
--------------------

The first trial gave insert_buffer its location in database units, where it takes microns. The
legalizer then put the gate skew buffers 60 um on average from their gates (up to 137 um) and the
slew buffers up to 270 um away. Its views read hold -156.7 ps at SS and -112.1 ps at FF (the
response registers' clocks arrived 160 ps late through long wires driven by BUFx2 cells) and
setup -182.8 ps, so it was not signed off. With the location in microns the buffers sit within
3.5 um of their gates. Round 1's two SHIFT delay buffers of run 17 were placed with the same
mistake; in run 17's database they stand where the legalizer put them, and a clean rebuild now
places them at their pins.

Sign-off (``build/signoff/dqp18``)
----------------------------------

``SIGNOFF FAIL dqp (not signed off): 26 passed; failed: electrical; open: slack`` (1,591 s at 8
cores; ``runs/signoff.csv`` holds this run's figures). The electrical check's only failure is the
pending row ``dqp:electrical`` with nothing left under it: no pin is over the slew limit (worst
0.309 ns against 0.32), and the row is removed. Routing, DRC, LVS, IR drop (1.92% and 1.75%),
clocks (clock slew 59.5 ps at TT), power (90.0 mW, clock 14.2 mW, macros 58.9 mW) and every source
check pass.

.. list-table:: Run 17 against run 18
   :header-rows: 1

   * - item
     - run 17
     - run 18
   * - setup FAST at SS
     - -80.1 ps, 360 endpoints, TNS -6.54 ns
     - -75.8 ps, 261 endpoints, TNS -3.14 ns
   * - hold at FF
     - met
     - -0.8 ps in FAST and SLOW (3 endpoints), -0.4 ps in SHIFT (2)
   * - slew
     - 35 pins, worst 0.380 ns
     - none, worst 0.309 ns
   * - cells, utilization
     - 113,629, 56.9%
     - 114,669, 57.1%
   * - core tree at SS, FAST (extracted)
     - 446.3 ps, skew 108.7 ps
     - 491.8 ps, skew 153.3 ps

Setup by class, from ``timing/FAST/SS/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - class
     - run 17
     - run 18
   * - reorder buffer
     - 88, -80.1 ps
     - 80, -75.8 ps
   * - line cache
     - 49, -45.0 ps
     - 53, -47.1 ps
   * - input ports
     - 211, -47.0 ps
     - 128, -25.7 ps
   * - clock gate enables
     - 7, -11.4 ps
     - none
   * - other
     - 5, -8.1 ps
     - none

The worst path is still the reorder buffer's ``rob_stage_reg[1]`` to ``ra_tail_reg[0]``. The
repair split the far loads of its 30-load net (``wire42151``) behind three buffers in a chain, and
picked them in the L flavor (``split42511`` BUFx2, ``split42510`` BUFx3, ``split42509`` BUFx4f),
which take 184 ps at SS once routed. The repair timed the nets that it changed on global-route
estimates and read -7.4 ps for the block. The
three hold misses are response registers whose clock the gate skew moved, with 0.8 ps or less
missing after the reroute (the repair left 5 ps).

Own checks
----------

Switchover set PASS (44 of 44, ``doc/switchover.rst``), scan shift PASS (16 chains), four-state
reset PASS, views PASS, SDC read-back PASS (the same worst setup and hold in all three modes),
Liberty clock arcs PASS (150 arcs traced), physical FAIL:

.. list-table:: Core tree, extracted, FAST (SLOW within 2 ps)
   :header-rows: 1

   * - corner
     - insertion
     - skew
   * - SS
     - 491.8 ps
     - 153.3 ps
   * - TT
     - 388.3 ps
     - 114.3 ps
   * - FF
     - 333.4 ps
     - 93.2 ps

The latest sink is now a response register behind a skewed gate (``buffer_data_reg[161]``), and
the earliest the port register ``events_reg[5]``. The gate skew is useful skew: it moved the
registers of 144 gates up to 57 ps later, bounded by their launch slack, and the tree figures, which
missed before, miss by more. Utilization 57.1% (53% within 2 points), SLVT 11.7%.

What did not work
-----------------

A threshold-voltage swap stage on the extracted block of this round (``flow/eco_swap.tcl`` on
``5_8_eco_route.odb``, SLVT on failing setup paths, then a slower flavor on failing hold paths)
took setup from -75.8 to -47.1 ps in its session (42 cells) and then stopped in OpenSTA
(``Path::prevArc`` assertion, signal 6) while listing hold paths. It is not in the chain, and its
database was not signed off.
