08 Pipelining for the core clock
================================

RTL of commit 3018c89, synthesized and timed with OpenSTA at SS on the netlist (ideal clocks, no
wires), grouped as in run 04.

.. list-table::
   :header-rows: 1

   * - family
     - before (ps)
     - after (ps)
   * - notice intake into the queue table and walkers
     - -510.2
     - +73.4
   * - dequeue lookup (D1) into the line cache, retire and tracker
     - -219.1
     - +40.1
   * - walker candidate
     - -504.9
     - +157
   * - commit select
     - -397.8
     - +36.4
   * - core reset fanout (10,000 loads, no tree yet)
     -
     - -59.1
   * - all endpoints
     - -510.2 (TNS -1,845,989)
     - -59.1 (TNS -306)

The changes: queue numbers are registered as two 16-line one-hot predecodes where they are first
held, and every 256-entry read is an AND-OR tree of those selects (``dqp_select_read``). A notice is
placed in two cycles with bypasses, the read candidate takes two stages, the commit and retire
selects are registered, and the tracker's link request and the +1 on the link are registered.

All 12 testbench runs pass. The sustained rate fell from 0.556 to 0.548, and the cached-dequeue
latency stays at 6 cycles. Cells went from 98,476 to 101,194. The remaining depth is the 256-entry
dequeue read in D1, about 580 ps before its consumers. The walker round trip grew by a cycle, which
is design review finding R22.
