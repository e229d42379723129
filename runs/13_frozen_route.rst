13 The frozen RTL routed with the rebuilt clock tree
=====================================================

Every stage rebuilt by make from commit f9cca0d in the working tree (RTL frozen at 2992184),
on 8 threads: synthesis with bus ports kept, the floorplan of run 12, scan with the
``scan_mode`` gate at each chain's end, the clock tree of commit 4d8cba9 with hold and 5% setup
repair, SHIFT hold repair, global and detailed route, fill and GDS, then the hand-off views, the
whole sign-off run with ``--record``, and the project's own checks. The SHIFT constraints of
f9cca0d still excepted the D pins of the seven reset synchronizer first stages, which ff92d6d
restored before the sign-off run read them.

.. image:: images/route_13.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, power grid
     - 101, 17, 77
     - 101,381 cells; core 262.44 x 174.96 um, 52.8%
   * - placement with repair
     - 906
     - FAST WNS -105.6 ps, TNS -18,937 ps; SLOW +13.3 ps; 107,260 cells
   * - scan stitching
     - 116
     - chains 0 to 12 of 1,243 or 1,244 flops, 13 of 248, 14 of 122
   * - clock tree and repair
     - 851
     - before repair WNS -288.4 ps, hold -57.6 ps; after it WNS -113.1 ps, hold +7.3 ps;
       7,838 hold buffers; 375 gate clones
   * - SHIFT hold repair
     - 1,070
     - -414.8 ps before (``ring_out_data`` and scan inputs), +4.0 ps after; 5,283 hold buffers
   * - global route and repair
     - about 10 min
     - no overflow; FAST WNS -219.2 ps, hold +9.7 ps; 916 hold buffers
   * - detailed route
     - 50.4 min, peak 23.1 GB
     - 0 violations, 1,072,320 um of wire
   * - fill, final database, GDS
     - about 90
     - 123,109 cells, 58.2% utilization

Routing took 4,483 s in all, and the rebuild from synthesis to GDS about 2 h 15 min. The
detailed router shared the machine with a CI run for part of that time.

Timing
------

Timing with the flow's own extraction (``make views``) and from the sign-off run agree. Hold is
met in FAST and SLOW at every corner. FAST setup at SS misses by 259 ps on 2,782 endpoints:

.. code-block:: text

   fail setup/FAST/SS: -0.25912 ns (at least 0), u_core.u_reorder.rob_stage_reg[1]/QN to u_core.u_reorder.ra_phase_reg[0]/D; 2782 of 35262 endpoints miss, by 190.1 ns in all
   fail setup/SLOW/SS: -0.056148 ns (at least 0), u_mem_reset_sync.rst_out_reg/QN to u_read_crossing.reads_in_flight_reg[8]/D; 5 of 35262 endpoints miss, by 0.1999 ns in all
   fail output_setup/FAST/SS: -0.21858 ns (at least 0), u_mem_reset_sync.rst_out_reg/QN to mrt_ready; 3 of 352 endpoints miss, by 0.3266 ns in all
   fail hold/SHIFT/SS: -0.0152 ns (at least 0), scan_in[5] to u_counters.read_data_reg[17]/SI; 2 of 19726 endpoints miss, by 0.02753 ns in all

The D1 lookup no longer limits. The slack is spread over many paths, and two causes stand out in
the reports. The clock gates are the tree's last level, so a gate's clock pin is reached one gate
delay before its registers, and every enable path loses that delay: the worst path at global
route ends at a queue-table gate's enable, with the source register clocked at 395 ps and the
gate at 273 ps. And the tree is far from its budget: insertion 477 ps and skew 233 ps at SS
(below), where 350 ps and 80 ps are required, so launch and capture differ by up to 233 ps on
paths that the plan gave 80.

Sign-off
--------

``signoff run signoff/dqp.toml -j 8 --record``. The layout checks (antenna, placement, grid,
routing, LVS, DRC on its windows, macros, corners, parasitics) and equiv, crossings and structure
had nothing failing: their rows left ``signoff/pending``. Slew failed at 321 pins at SS, the
worst on the clock gates' SE pins, whose ``scan_enable`` tree got no repair after the gates were
cloned in the tree stage.

.. code-block:: text

   fail slew/FAST/SS: 321 pins over; worst u_core.u_reorder.u_commit_gate.u_cell/SE 0.6005 ns (at most 0.32)
   fail capacitance/FAST/SS: 2 pins over; worst _115021_/Y 25.4 fF (at most 23.04)

Own checks on the final netlist and database
--------------------------------------------

.. code-block:: text

   switchover: PASS shortest pulse 444 ps (tree root high 444 low 445, register clock pin high 444 low 445), 2 switches, 4 enable changes, 904 commands, 403 hits compared, 563 reads
   scan-shift: PASS 16 chains (chain:length 0:1244 1:1244 2:1244 3:1244 4:1244 5:1244 6:1244 7:1244 8:1244 9:1243 10:1244 11:1244 12:1244 13:248 14:122 15:28), 1308 shifts, 4359 bits checked, core tree 1308 edges
   reset-x: PASS 25 checks over five reset steps, no unknown control output
   physical: FAIL utilization 58.2% (target 53% within 2 points), 26733 of 45917 um2
   physical: PASS SLVT 5.9% of cells (at most 32%), 7324 of 123097
   physical: FAIL cells 123109 with 12 macros (ceiling 100000)
   physical: FAIL FAST SS insertion 476.9 ps (at most 350) at u_core.u_reorder.commit_high_reg[9]/CLK, 16183 sinks, SPEF
   physical: FAIL FAST SS skew 233.3 ps (at most 80), late 476.9 at u_core.u_reorder.commit_high_reg[9]/CLK, early 243.7 at u_core.u_line_cache.pair_data_reg[248]/CLK
   physical: PASS FAST FF insertion 331.9 ps (at most 350) at u_core.u_reorder.commit_high_reg[9]/CLK, 16183 sinks, SPEF
   physical: FAIL SLOW SS insertion 474.4 ps (at most 350) at u_core.u_reorder.commit_high_reg[9]/CLK, 16183 sinks, SPEF
   physical: FAIL SLOW SS skew 233.9 ps (at most 80), late 474.4 at u_core.u_reorder.commit_high_reg[9]/CLK, early 240.6 at u_core.u_line_cache.pair_data_reg[248]/CLK

The scan check first failed on this netlist because its tracer looked through at most eight
buffers, and SHIFT hold repair had put more on some scan paths. Its limit is now 64, and it passes
the scan_mode gate. The check's selftest still fails on its bad input.

Hold repair added 14,037 buffers in three stages, which with the 375 gate clones takes the cell
count from 107,260 placed to 123,109, and utilization from 55% to 58.2%.

The sign-off run's other misses:

.. code-block:: text

   fail drop/VDD: 4.2189 % (at most 3), 29.5 mV at u_return_crossing.storage[1].u_regfile.u_macro (82.78, 16.08)
   fail drop/VSS: 3.8079 % (at most 3), 26.7 mV at u_return_crossing.storage[1].u_regfile.u_macro (82.78, 16.08)
   fail slew/FAST/TT: 206.76 ps (at most 60), u_core.u_reorder.commit_high_reg[9]/CLK; 132 of 16570 pins over
   fail port_skew/FAST/SS/core_fast: 0.062793 ns (at most 0.04444), u_core.u_command_intake.lookup_high_reg[7]/CLK at 0.2711, mean 0.3339; 1 of 397 port registers over
   fail port_buffers: 16 ports meet logic with no buffer or pad between: core_fast, core_slow, scan_enable, scan_out[0], scan_out[10] and 11 more

Power on the workload was 85.1 mW. The run read the pending list of run 12, so its verdict listed
the checks whose stale rows had nothing under them as failed. The list now holds slack,
electrical, clocks and IR drop with these figures, and a second run on the same database with it
(``-j 6``, 36 minutes, without ``--record``) ended:

.. code-block:: text

   SIGNOFF OPEN dqp (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Not done in this run: no ECO after detailed routing, so the slew misses and the setup misses stand
as routed.
