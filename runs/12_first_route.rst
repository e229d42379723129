12 First routed database and the first whole sign-off run
=========================================================

Commit 1800698 (RTL of 3018c89, the tag table on the north edge), placed, scan-stitched and
routed on 8 threads from a clone. The clock tree stage was the one of run 10 with a single
change made outside the repository, ``-apply_ndr none`` on ``clock_tree_synthesis``, which commit
4d8cba9 later made part of a rebuilt tree stage. Hold and setup repair after the tree were still
off, so this run shows routing, the finish stages and the sign-off checks, not timing.

.. image:: images/route_12.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement with repair
     - 949 s
     - FAST WNS -93.5 ps, TNS -14,683 ps; SLOW +23.2 ps; 107,742 cells
   * - scan stitching
     - 121 s
     - chains 0 to 12 of 1,243 or 1,244 flops, 13 of 248, 14 of 122
   * - clock tree
     - 203 s
     - FAST WNS -183.5 ps, hold -75.2 ps, no repair
   * - global route and its repair
     - about 8 min
     - no overflow; FAST WNS -260.7 ps, hold -67.6 ps
   * - detailed route
     - 40.6 min, peak 22.4 GB
     - 0 violations after the fifth round, 1,046,068 um of wire
   * - fill, final database, GDS
     - 89 s
     - 112,835 cells, 58% utilization

The fill stage first stopped with ``[ERROR DPL-0050] No fillers found for LVTN``: the filler placer
needs fillers of each threshold-voltage flavor, and the list held only RVT. Commit 4d8cba9 lists
all three.

Sign-off
--------

``signoff run signoff/dqp.toml`` on the routed database, 4 cores. Checks that passed on their
items, and failed only because their row in ``signoff/pending`` no longer had anything under it:
antenna, placement, structure, grid, equiv, crossings, corners, macros, LVS (metal traced to the
cells' pins; the kit has no LVS deck). ``size``, ``design`` and ``bench`` passed.

.. code-block:: text

   fail setup/FAST/SS: -0.27597 ns (at least 0), u_core.u_command_intake.lookup_low_reg[4]/QN to u_core.u_reorder.rob_enable_reg/D; 3259 of 34883 endpoints miss
   fail hold/FAST/FF: -0.063485 ns (at least 0), u_core.u_extension_tracker.pointer_write_data_reg[104]/QN to u_core.u_line_cache.u_pointer_high.u_macro/wd_in[40]; 3168 of 34822 endpoints miss
   fail hold/SHIFT/SS: -0.48999 ns (at least 0), u_ring_station.read_request_reg/QN to u_counters.u_read_request_sync.sync_stage[0].q_reg/D; 1144 of 35533 endpoints miss
   fail output_hold/SHIFT/SS: -0.39323 ns (at least 0), u_ring_station.ring_out_data_reg[33]/QN to ring_out_data[33]; 95 of 367 endpoints miss
   fail slew/FAST/SS: 126 pins over; worst _160144_/B 0.4047 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_enable
   error synth/build: the synth netlist lacks the RTL's ports deq_data, ntc_data, rsp_data, mrd_data, mrt_data and 4 more

SLOW setup passed. The gate simulation, power and IR checks could not bind the netlists, because
synthesis split the bus ports into single bits (``splitnets -ports``). Commit 60d94b9 keeps the
buses.

The SHIFT hold misses on D pins are functional paths timed against ``scan_clk``. In SHIFT every
scan flop has SE high and takes SI. The kit's checks on D carry the condition ``!SE``, which the
timer does not apply. Commit f9cca0d leaves paths into D untimed in SHIFT, with that reason. A
trial of SHIFT hold repair before that change (the same database with the rebuilt tree) had not
finished its first iteration over 2,985 endpoints at -477 ps after 12 minutes, and was stopped.

Own checks on the final netlist
-------------------------------

.. code-block:: text

   switchover: PASS shortest pulse 444 ps (tree root high 444 low 445, register clock pin high 444 low 445), 2 switches, 4 enable changes, 903 commands, 405 hits compared, 563 reads
   scan-shift: PASS 16 chains (chain:length 0:1244 1:1243 2:1244 3:1244 4:1244 5:1243 6:1244 7:1244 8:1244 9:1243 10:1244 11:1244 12:1244 13:248 14:122 15:28), 1308 shifts, 4361 bits checked, core tree 1308 edges
   reset-x: FAIL RESET-X FAIL 22 of 22 checks saw an unknown control output
   physical: FAIL utilization 57.5% (target 53% within 2 points), 26414 of 45917 um2
   physical: PASS SLVT 8.8% of cells (at most 32%), 9901 of 112835
   physical: FAIL cells 112847 with 12 macros (ceiling 100000)
   physical: FAIL FAST SS insertion 577.6 ps (at most 350) at u_core.u_notice_intake.state_write_data_reg[16]/CLK, 16181 sinks, placement estimate
   physical: FAIL FAST SS skew 184.6 ps (at most 80), late 577.6 at u_core.u_notice_intake.state_write_data_reg[16]/CLK, early 393.0 at u_return_crossing.skid_data_reg[57]/CLK

The four-state check failed on ``scan_out[0..4, 7..12, 14]``. Each of those chains ends on a
flop without a reset, and the flow connected it straight to the port. Commit 60d94b9 ends chains
0 to 14 in an AND gate with ``scan_mode``. The insertion and skew figures use placement wire
estimates, since no parasitics were extracted in this run.
