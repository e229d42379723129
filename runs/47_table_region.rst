Run 47: the queue table's registers in a placement region, stopped in placement
================================================================================

Run 47 builds 84eda7a (RTL 92f0520, run 46's) in a clone with one change in ``flow/place.tcl``:
before global placement, the 7,441 registers of ``u_core.u_queue_table`` are put in a group of an
INCLUSIVE region that covers x = 0 to 135 um of the die, its whole height. The plan puts the table
in one compact cluster, and run 46's registers spread from x = 3 to 250 um, which makes the
predecode wire 250 ps and the group wire 140 ps on the dequeue's read. The build ran at 14 threads
from synthesis and was stopped during the placement's repair. The change stays out of the flow.

.. list-table:: Placement (``4_place.log``)
   :header-rows: 1

   * - figure
     - run 47
     - run 46
   * - wirelength at overflow 0.19 (GPL-0101, database units)
     - 1,441,480,053
     - 787,926,594
   * - routability, final weighted congestion (GPL-1005)
     - 1.32 (GPL-0089: target not reached)
     - 0.82
   * - repair's start, FAST setup at SS
     - -268.3 ps, 3,331 endpoints, TNS -453,556 ps
     - -308.0 ps, 2,889 endpoints, TNS -62,832 ps
   * - repair after 25 minutes
     - -125.2 ps at move 432, TNS -311,014 ps
     - -49.2 ps at move 3,140 (final -8.8 ps)

.. image:: images/units_47.png

The registers by unit after global placement (``scripts/unit_map.tcl`` on ``4_global.odb``). The
global placer kept every other cell out of the region, as if it were exclusive, so the rest of the
core went east of x = 200 um, and the table's registers lined the region's east edge at x = 90 to
135 um, as close to their loads as the region let them. The west of the core stayed empty. A region
of this kind cannot make the table compact without pushing the units that it talks to away from it.

Not run: the tree stage and global route.
