Run 37: the core tree's earliest sinks brought up by flavor on the routed block
=============================================================================

Run 30's routed tree (``5_5_route.odb`` with its extraction) reads 345.9 ps of insertion and
87.1 ps of skew at SS in FAST with the derate (329.4 and 57.0 ps without it). The latest sink is
inside the limit, and the skew is set by a few early branches: the earliest sink,
``events_reg[0]``, sits behind ``clock_htree_2_41``, ``clock_local_182`` and ``clock_leaf_118``,
which the tree stage's balance had left at 300.3 ps where the latest leaf reads 344.7 ps.

The final ECO's skew step now begins with a tree balance (flow/eco_final.tcl). Every core sink
whose early arrival lies more than 78 ps (the limit less 2 ps) before the latest sink is early.
Their leaves and local buffers, earliest first, go one flavor slower (SLVT to LVT to RVT). A swap
is kept when the skew falls in every tree server, or the early sinks' total lead falls by 0.5 ps,
while no server's insertion passes its limit or its start, setup at SS does not fall, hold at FF
and TT stays above its floor and the clock slew at TT under its bound. Up to four rounds.

The trial ran this step on run 30's routed block with one tree server (FAST at SS) beside the
hold servers, two threads each, and was stopped after the balance.

.. list-table:: Tree balance on run 30's ``5_5_route.odb`` (FAST at SS, with the derate)
   :header-rows: 1

   * - round
     - early sinks
     - their total lead (ps)
     - swaps kept
   * - 1
     - 415
     - 1,094.1
     - 81
   * - 2
     - 32
     - 11.7
     - 5
   * - 3
     - 15
     - 2.4
     - 2
   * - 4
     - 13
     - 1.6
     - 0

The skew fell from 87.1 ps to 78.3 ps with 88 swaps (32 ``ICGx4`` clones, 29 ``BUFx5`` leaves and
27 local buffers), and the insertion stayed at 345.9 ps. Setup at SS moved from -122.0 to
-122.1 ps: the block was read before its ECO rounds, so this says only that the worst path was not
touched. A first form that kept a swap only when the skew itself fell stopped after 12 swaps at
83.0 ps, since one sink sets the skew and many sinks share its arrival.

Not run: the other tree servers (SLOW, TT, FF), which the flow starts, and the step on a block
after its ECO rounds. Run 30's final ECO runs the step with all six.
