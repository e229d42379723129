Run 33: core tree variants at the tree stage
===========================================

Each variant builds the core tree on run 27's scan database (``5_1_scan.odb``) with
``flow/cts.tcl`` up to the balance, writes the database (``CTS_TREE_ONLY``) and is read by
``flow/clock_levels.tcl`` at SS in FAST. The placement estimate of the flow puts every clock wire
at the M5 value (19.3 ohm/um), which is about 60% more resistance than the trunk and H-tree see on
M6 and M7. These comparisons therefore use the M6 value for every clock wire (11.9 ohm/um), which
read run 27's unbalanced tree at 367.3 ps where its extracted, balanced tree read 363.5 ps. On
that estimate the spread is about 15 ps smaller than extracted (78.8 against 94.1 ps), because
the leaf and local nets run on M2 to M5. All figures carry the 5% derate, as check-physical.

.. list-table:: Latest sink and skew at SS (ps), two threads a variant
   :header-rows: 1

   * - variant
     - balance
     - H-tree end (late max)
     - taps
     - local buffers
     - insertion
     - skew
   * - as run 27
     - none
     - 261.1
     - 299.2
     - 334.7
     - 367.3
     - 88.9
   * - as run 27
     - four rounds
     - 261.1
     - 299.2
     - 334.7
     - 367.3
     - 78.8
   * - no local level, taps drive up to 40 leaves (``BUFx24``)
     - none
     - 291.7
     - 345.5
     - -
     - 406.8
     - 110.0
   * - no local level, up to 24 leaves (``BUFx16f``)
     - none
     - 293.8
     - 352.3
     - -
     - 394.9
     - 101.2
   * - second driver for the trunk's end H
     - none
     - 253.1
     - 291.1
     - 326.7
     - 359.3
     - 88.5
   * - second driver for the trunk's end H and the first level
     - none
     - 251.1
     - 288.9
     - 324.5
     - 357.1
     - 89.2
   * - same
     - four rounds
     - 251.1
     - 288.9
     - 324.5
     - 357.1
     - 79.5
   * - same, and at most six local buffers a tap
     - four rounds
     - 254.6
     - 290.6
     - 320.0
     - 357.0
     - 79.3
   * - same, at most four local buffers a tap
     - four rounds
     - 255.3
     - 295.4
     - 322.4
     - 359.6
     - 82.0

Without the local level the taps carry up to 40 leaves on one net and both insertion and skew
grow, so the local level stays. A second driver beside the trunk's end and beside each first-level
H-tree buffer, each driving the east half of its H, takes 10 ps off the whole tree: every driver
sees half the wire and two loads (the trunk's end went from 57 to 44 ps). Splitting the taps that
drive many local buffers changes nothing on this estimate, but in run 27's routed tree the latest
sink sat behind a tap with 16 local buffers whose net added 18 ps of wire before the local buffer,
so the flow keeps a limit of six (flow/backend_settings.tcl). The balance now cuts the switch's leg
muxes while it reads the sinks: before, every sink's arrival ran through the enable flops as
data, and its targets read 1,111 ps.

The first balance variants (not in the table) let the balance give tap buffers that drive 24 to
40 leaves the slower masters ``BUFx6f`` and ``BUFx8``, whose slew then reached 192 ps.

On the estimate the chosen tree is 10 ps under run 27's and within 80 ps of skew. Extracted, the
same change would leave run 27's 363.5 ps at about 353 ps, still over 350 ps, and the skew over
80 ps, since the estimate reads the spread 15 ps small. Run 30 builds it.

Not run: TT and FF, SLOW, and any variant on global-route parasitics. A trunk step of 75 um was
meant as one more variant, but the setting did not reach the run.
