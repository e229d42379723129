03 Throughput and area
======================

Testbench and synthesis of commit e228cc9, after the retire and read-order changes and the area
work.

The workload run had given 0.480 dequeues per cycle. Counters showed every walker always busy, at
33.5 walker cycles per list read. In order of cost the causes were:

- A retire that lost its bank to a dequeue (16% of list words) went into the reorder buffer and came
  back only when the retire stage was idle. It now tries the bank once more from its own registers
  (0.480 to 0.502).
- Two register stages in the crossings were removed (0.519).
- List reads now go ahead of extension reads, with a starvation guard after four losses (0.556).

The replay scan after a memory reset walked all 256 tags even with nothing out, which made
``reset_all`` fail (queue 0 not ready for 207 core cycles). A count of reads out now skips or
shortens the scan; the worst notice-to-hit wait measured 108 to 120 core cycles.

.. list-table::
   :header-rows: 1

   * - ``WALKERS``
     - 12
     - 16
     - 20
     - 24
   * - cells
     - 96,199
     - 98,476
     - 101,833
     - 104,568
   * - sustained dequeues per cycle
     - 0.465 (fails)
     - 0.556
     -
     - 0.591

Clock-gated wide registers in place of hold muxes, one find-first in the refill scheduler instead
of two, fewer reorder registers and the bank offset added after the read mux took the total from
111,340 to 98,476. The queue table stayed at 56,663. ``WALKERS`` stays 16, since 12 fails the
sustained rate and no count comes near 50,000.
