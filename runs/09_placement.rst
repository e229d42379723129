09 Placement of the pipelined RTL
=================================

``make place`` from a clean clone of commit 1c17da7 (RTL of 3018c89), 6 threads: synthesis 133 s,
floorplan 20 s, power grid 84 s, placement 964 s with ``repair_timing`` over every failing endpoint.

.. image:: images/place.png

.. code-block:: text

   floorplan: core 262.440 x 174.960 um, die 268.920 x 179.280 um, utilization 52.7%
   floorplan: 16539 flops swapped for scan flops
   Design area 25110 um^2 55% utilization.
   cells 106846, SLVT 5545 (5.2%)

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - FAST
     - -53.3
     - -5,670
     - -16.0
   * - SLOW
     - +28.6
     - 0
     - -16.0
   * - SHIFT
     - -55,638
     - -29,765,962
     - -16.0

Against run 02 (the first RTL), FAST setup went from -564.1 ps to -53.3 ps and TNS from
-5,436,638 ps to -5,670 ps. The goal for this stage was -44 ps (5% of the period), so it is missed by
9 ps. The failing endpoints, grouped by start and end register:

.. code-block:: text

   worst (ps)  endpoints  start -> end
     -53.3        8  u_core.u_command_intake.lookup_low -> u_core.u_line_cache.g_bank[*].u_bank.chip_enable
     -52.3       54  u_core.u_command_intake.lookup_low -> u_core.u_line_cache.bank_address[*]
     -51.9        2  u_core.u_walker_pool.candidate_low -> u_core.u_walker_pool.g_walker[*].u_walker.issue_last
     -50.0       22  u_core.u_notice_intake.read_low -> u_core.u_notice_intake.notice_count
     -46.1        2  u_core.u_command_intake.lookup_low -> u_core.u_reorder.rob_enable

Almost all of them start at the dequeue lookup in D1: a 256-entry AND-OR read of the queue table,
about 580 ps, then the bank arbitration against retires and side reads in the same cycle. Moving
the retire grant to D2, where the bank use is already registered, removes that tail. The same
netlist reached -19.9 ps when ``repair_timing`` was run a second time on a database that had already
been repaired, so part of the gap is the repair's path order.

The SHIFT figures are not meaningful at this stage. ``scan_enable`` still drives its 17,214 loads
from the bare port (81 ns slew), because FAST holds it by case analysis and the resizer skips
constant nets. The scan stage gives it a buffer tree (run 07). Hold is not repaired before the
clock tree.
