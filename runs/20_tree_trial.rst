Run 20: four-way core tree and guides on M6 and M7
==================================================

Run 19's core tree was 11 levels deep below the output gate, six of them binary H-tree levels,
and the router had put its trunk and upper H-tree nets on M4 and M5. This run tries the two
changes of the new clock plan (``doc/plan.rst``, section Four-way core tree) on run 19's own
databases before they go into a full build:

- Three H-tree levels in which every buffer drives an H of wire to four children (4, 16 and 64
  buffers) replace the six binary levels, so every sink is 8 levels below the output gate
  (commit 809cfbb, ``flow/cts.tcl``).
- The trunk and H-tree nets keep the minimum width on a double-spacing rule, and
  ``flow/clock_guides.tcl`` replaces their global-route guides with an M6 bar at the driver's row,
  M7 columns to the loads and a via stack at each pin (commit ef561c5).

Nothing here is a full run. The tree was built on run 19's scan database (RTL 843018c) in a
session of ``flow/cts.tcl`` at 809cfbb, and the guides were tried on run 19's routed block.

Tree stage
----------

Both trees are timed on placement parasitics at SS in FAST by ``flow/clock_levels.tcl``, with the
5% derate. The platform's own clock wire estimate is for M2, so the table also gives the clock
wires at the M5 and M6 values of the platform (``LEVELS_CLOCK_LAYER``).

.. list-table:: Core tree at the tree stage, latest sink at SS with derate (ps)
   :header-rows: 1

   * - clock wire estimate
     - run 19, binary (11 levels)
     - run 20, four-way (8 levels)
   * - platform default (M2 values)
     - 492.6, spread 105.1
     - 504.0, spread 110.5
   * - M5
     - 420.2, spread 89.9
     - 401.8, spread 89.0
   * - M6
     - 399.3, spread 86.5
     - 373.1, spread 83.9

With clock wires on M6, the four-way tree's levels at SS are:

.. list-table:: Run 20 tree, clock wires at M6 values, late arrival with derate (ps)
   :header-rows: 1

   * - level
     - cells
     - late max
     - slew max
   * - output gate (with port buffer)
     - 1
     - 50.1
     - 30.9
   * - trunk, 3 buffers
     - 1, 1, 1
     - 75.0, 115.7, 162.5
     - 56.7
   * - H level 1
     - 4
     - 224.7
     - 40.3
   * - H level 2
     - 16
     - 264.9
     - 27.1
   * - H level 3 (taps)
     - 59
     - 299.5
     - 38.8
   * - local buffers
     - 315
     - 332.1
     - 56.9
   * - leaves (1,509 gates, 321 buffers)
     - 1,830
     - 371.4
     - 50.6

The trunk end drives 290 um of H wire and hands H level 1 a 57 ps slew, as the budget expected.
The first H level costs 62 ps, the trunk 112 ps. The estimate is still 23 ps over the 350 ps
limit before any routing.

Guides on M6 and M7
-------------------

The ten trunk and H-tree nets of run 19's routed block (``5_5_route.odb``, the old binary tree's
ruled nets) lost their wires and were routed again by ``detailed_route`` from the new guides,
with every other net kept. One register next to them had no access point (DRT-1231, the case
that ``flow/eco.tcl`` handles), so its nets were routed again as well. The route ended with 0
violations after the 425 of its first iteration. ``flow/clock_layers.py`` gives the routed
length on each layer (um):

.. list-table:: Trunk and H-tree nets by layer (um)
   :header-rows: 1

   * - nets
     - run 19, M4
     - run 19, M5
     - run 19, M6 and M7
     - run 20, M4
     - run 20, M5
     - run 20, M6 and M7
   * - trunk (3 nets)
     - 230.2
     - 81.0
     - 16.0 (5%)
     - 62.6
     - 19.5
     - 271.3 (71%)
   * - from H level 1 (2 nets)
     - 6.8
     - 171.9
     - 0 (0%)
     - 2.1
     - 9.1
     - 167.7 (93%)
   * - from H level 2 (4 nets)
     - 159.9
     - 34.8
     - 109.8 (36%)
     - 7.7
     - 8.8
     - 264.3 (94%)

.. image:: images/tree_layers_19.png
   :width: 600

.. image:: images/tree_layers_20.png
   :width: 600

The pictures (``make clock-layers``, upper run 19, lower run 20) show the trunk and H-tree wires
by layer over the macros: M4 cyan, M5 orange, M6 blue, M7 red. The trunk's horizontal run in the
middle of the core still drops to M4 and M5 in short jogs, where the other nets, kept in place
here, held the M6 tracks. Extracted at SS, the latest sink moved from 444.8 ps to 433.5 ps (with
derate), and the trunk's end from 178.9 ps to 162.9 ps. The net from the trunk's end to the first
H level became 13 ps slower (19.0 to 31.9 ps of wire) with those jogs and 281 vias on the trunk
nets against 84.

Global route
------------

A route stage on the tree database stopped in ``flow/clock_guides.tcl`` before detailed routing:
``odb::Rect`` takes no coordinates from Tcl. The fix is ``odb::new_Rect`` (ef561c5), tried on run
19's global-route database (10 nets guided). Before its repair, global routing read -199.8 ps at
SS against run 19's -161.2 ps. The worst path is the line cache class with a launch clock 66.6
ps later than its capture clock (401.8 against 335.2 ps), on the global router's own wires for the
tree nets, which the guides replace only for detailed routing.

What was not done
-----------------

- The tree session's own repair and its database ``5_2_cts.odb`` are not used: ``flow/cts.tcl``
  was edited while the session ran, and OpenROAD reads a script as it goes, so the session ended
  on a garbled line. The tree-stage database ``5_2_cts_tree.odb`` was written before the edit.
- No tree was measured after routing in this run. Run 21 builds the tree, the guides and the
  RTL change R26 from the RTL in one ``make signoff``.
