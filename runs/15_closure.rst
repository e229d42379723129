Run 15: closure build of the RTL after freeze
=============================================

Run 15 rebuilt the block from synthesis at 8 threads with the reset distribution of R25, the
reworked power grid, the port buffers on the scan ports, the clock tree of run 14 (third attempt),
the memory and ring scan trunks, and setup repair at global route. It reached a routed database
with no violation in the router's own count. The threshold-voltage ECO stage (then extracting in
its own session), fill, GDS, the views, the own checks, the switchover set and a full
``signoff run -j 8 --record`` followed. Commits: synthesis to scan from ffcc1ef to 87f46b8, tree
and SHIFT hold of fd12c84 and 5fd4af7, ECO of b540d05; sign-off configuration of 41f8c03.

.. image:: images/route_15.png
   :width: 600

The picture shows the routed wires of ``5_5_route.odb`` (``flow/route_image.tcl``).

Flow figures
------------

.. list-table:: Flow figures, run 13 against run 15
   :header-rows: 1

   * - stage
     - run 13
     - run 15
   * - placement, FAST WNS at SS
     - -105.6 ps
     - -13.0 ps
   * - tree stage after repair, FAST WNS
     - -113.1 ps
     - -52.4 ps
   * - global route before repair
     - -220.3 ps
     - -161.2 ps
   * - global route after repair (20 setup passes, new)
     - -219.2 ps
     - -52.6 ps, TNS -18.9 ns
   * - extracted, before the ECO (two-corner session)
     - -259.1 ps
     - -107.7 ps, TNS -33.1 ns
   * - after the threshold-voltage ECO (3,470 cells to SLVT, SLVT 11.6%)
     - (no ECO)
     - -90.9 ps, TNS -6.7 ns
   * - hold buffers: tree, SHIFT, global route
     - 7,838, 5,283, 916
     - 5,200, 46, 365
   * - detailed route
     - 0 violations, 50 min
     - 0 violations, 78 min
   * - cells placed, utilization
     - 123,109, 58.2%
     - 113,497, 56.9%

The placement gain comes from the reset distribution (R25). In run 13 the two reset flops fanned
out across the block, and 103 FAST endpoints and both memory port outputs failed from them. The
hold buffer count fell with the tree's skew and with the M5 clock wire estimate in the SHIFT hold
stage. Setup read 55 ps worse extracted than at global route.

Sign-off (``build/signoff/dqp15``, 2,820 s at 8 cores)
------------------------------------------------------

``SIGNOFF FAIL dqp (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks; open:
slack, electrical``. ``runs/signoff.csv`` holds this run's figures.

.. list-table:: Sign-off items, run 13 against run 15
   :header-rows: 1

   * - item
     - run 13
     - run 15
   * - setup FAST at SS
     - -259.1 ps, 2,782 endpoints
     - -90.9 ps, 375 of 35,819 endpoints, TNS -6.68 ns
   * - setup SLOW at SS
     - -56.1 ps
     - met
   * - hold FAST and SLOW at FF
     - met
     - -0.3 and -0.5 ps, one endpoint (``ntc_data[12]``)
   * - hold SHIFT at FF
     - -15.2 ps
     - -2.4 ps at ``scan_in[5]``; output hold -29.7 ps at ``scan_out[15]`` from the scan exit latch
   * - slew
     - 321 pins
     - 235 pins, all on test enable nets (worst 0.464 ns at gate clones' SE, limit 0.32)
   * - capacitance, port buffers
     - 2 pins, 16 ports
     - none, none
   * - clocks (slew at TT, port register skew)
     - 206.8 ps, 62.8 ps
     - 59.7 ps (limit 60), 30.9 ps (limit 44.4): pass
   * - static IR
     - 4.22% / 3.81%
     - 1.92% VDD / 1.75% VSS: pass
   * - power on the workload (FAST, TT)
     - 85.1 mW
     - 89.6 mW, of which clock 13.8 mW, macros 58.9 mW
   * - routing rules, DRC, GDS
     - pass
     - fail: 12,536 M3 and 2,111 M2 corner spacing markers, 27,263 V1.M2.EN.2 markers, 22 wires of
       the database missing from the GDS

The routing, DRC and GDS failures were made by the ECO stage, not by the router. The stage
extracted parasitics in the session that then wrote the database, and ``extract_parasitics``
re-encodes the wires of the database that it reads: the router's M2 patches (``RECT`` in the
routed DEF, for example ``NEW M2 ( 124497 88371 ) RECT ( -23 -9 0 9 )`` on net ``_016734_``) were
gone from the final DEF, where 38,274 stacked V1/V2 points stood without them, and short
segments were merged into paths whose ends the GDS no longer drew (``( 57000 * ) ( 56997 * 0 )``).
Run 13 had no ECO and none of these. The same re-encoding explains why the routed repair
(``flow/eco.tcl``, which also extracted in its own session) read two million violations in its
first detailed-route iteration. The fix: extraction runs in a session of its own that writes only
the SPEF (``flow/extract.tcl``), and the ECO stages read it.

Setup classes, FAST at SS
-------------------------

From the sign-off timing table (``timing/FAST/SS/sta.tsv``), failing endpoints by class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
   * - reorder buffer
     - 104
     - -90.9 ps
   * - line cache
     - 52
     - -45.4 ps
   * - input ports
     - 206
     - -44.1 ps
   * - clock gate enables
     - 8
     - -21.7 ps
   * - other
     - 3
     - -12.1 ps
   * - walkers and notices
     - 2
     - -8.5 ps

The worst path, ``rob_stage_reg[1]`` to ``ra_phase_reg[0]``, loses 241.7 ps at ``clone41772``
(BUFx4, 11 loads, 21 fF): most of it is the wire from ``place28137`` (BUFx6f, 30 loads, 67.5 fF)
to its input, and the capture clock arrives 51 ps before the launch clock (410.5 against 359.2 ps
at SS). The input port class comes from the port budgets, which follow the tree: its insertion
is counted against the inputs.

Own checks on the final netlist and database
--------------------------------------------

- switchover set: PASS, 44 of 44 cases (``doc/switchover.rst``), shortest pulse 444 ps.
- scan shift: PASS, 16 chains; four-state reset: PASS, 25 checks; views: PASS.
- physical: FAIL. Core tree, extracted: FAST SS 444.8 ps insertion and 108.8 ps skew, TT 359.0
  and 87.3, FF 314.8 and 76.7; SLOW SS 443.2 and 109.3, TT 357.6 and 87.7, FF 313.7 and 77.2
  (limits 350 and 80). Utilization 56.9% against 53% within 2 points; SLVT 11.6%.

The latest core sink at SS is the reorder buffer's SRAM clock pin, the earliest the port register
``events_reg[5]``.
