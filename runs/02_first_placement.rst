02 First placement
==================

Floorplan, power grid and placement of the netlist of run 01 (``make place``, 4 threads), with
timing-driven global placement, ``repair_design`` and ``repair_timing`` on the worst 5% of
endpoints. RTL of commit eee18b2.

.. image:: images/place.png

The macros sit as the plan draws them: the four banks and the pointer store on the north edge,
the reorder buffer on the east side, the queue state, return FIFOs and tag table behind the south
pins, with the clock switch in the southwest corner.

.. code-block:: text

   floorplan: core 268.920 x 179.280 um, die 275.400 x 183.600 um, utilization 52.5%
   floorplan: 16346 flops swapped for scan flops
   Design area 26946 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - FAST
     - -564.1
     - -5,436,638
     - -14.7
   * - SLOW
     - -132.9
     - -355,649
     - -14.7
   * - SHIFT
     - -718.1 (``scan_out[15]`` only)
     - -1,223
     - -14.7

The worst FAST path runs from ``u_walker_pool.candidate_queue_reg`` to the queue table's
``dram_count_reg``. About 750 ps of it is 13 logic gates and about 600 ps is nine buffer stages
driving fanouts of 34 to 56, which is the walker's queue number broadcast to all 256 entries in
one cycle. Wire loads per stage are small, so the cause is logic depth and fanout in the RTL, not
placement distance. The SHIFT miss is the pending row on chain 15.

Placement took 1,520 s, most of it in ``repair_timing``, which never finished its first pass over
all failing endpoints in 10 minutes and is therefore limited to the worst 5%.

Not run: hold repair and anything after placement. 124,490 cells after repair, over the limit's
ceiling of 100,000.
