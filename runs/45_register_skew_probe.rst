Run 45: run 40's repeat through the swaps, and the room for a later capture clock on class d
=============================================================================================

The repeat of run 40's first stages (run 43's record) was continued at seven threads through
detailed routing, extraction and the threshold-voltage swaps (``make build/dqp/5_6_eco.odb``).
It repeated run 40 again: the detailed router's first iteration ended at 53,234 violations and the
route at 0, the routed block read -124.1 ps (TNS -12,105) and the swaps -99.4 ps (TNS -952). The
flow repeats a whole build of one netlist through these stages.

A register whose D input misses setup while its clock comes early and its launch paths have room
could take delay buffers ahead of its clock pin, as ``flow/eco.tcl`` does for clock gates (CLOCK
GATE SKEW). A trial of that step, bounded by the launch slack less 30 ps and by the core tree's
latest sink less 10 ps, was read on this swapped block with its extraction, in the second round's
repair session (the repair after it stopped with RSZ-0074 on this block, whose first round had not
run, and in a control session without the step as well). The step put in no buffer:

.. list-table:: Class d on run 40's swapped block, SS (ps)
   :header-rows: 1

   * - register
     - D slack
     - launch slack
     - clock arrival
   * - ``u_line_cache.write_committed_reg``
     - -99.4
     - 3.7
     - 323.2
   * - ``u_line_cache.write_refused_reg``
     - -64.5
     - 16.4
     - 311.7

The core tree's latest sink arrives at 346.9 ps. Both registers are clocked within 35 ps of it
and the paths that they launch have under 17 ps: no skew of their clocks gains setup, and
neither register can move toward its input without lengthening its outputs. The other failing
registers (the notice count, the refill scheduler's pick, the pointer store's address) were
clocked within 30 ps of the latest sink as well. The step stays out of the flow. Class d needs
its logic or its registers changed so that the queue table's dequeue read does not have to reach
the retire stage's registers in the cycle of the read.
