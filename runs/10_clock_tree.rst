10 Scan and clock tree on the pipelined RTL
===========================================

``make cts`` on the database of run 09 (commit 1c17da7, 8 threads): scan stitching 126 s, clock
tree and its repair 222 s. The tree is still the first one of run 07 (the stock builder with an
SLVT root buffer, SLVT buffers and clusters of 16), so this run measures it on the current
netlist. Setup and hold repair are switched off after the tree, as in run 07.

Scan: chains 0 to 12 hold 1,243 or 1,244 core flops each, chain 13 the 248 ``mem_clk`` flops and
chain 14 the 122 ``ring_clk`` flops.

Timing from the stage's own report (setup at SS, hold at FF, FAST):

.. code-block:: text

   worst slack max -197.6
   tns max -61519.6
   worst slack min -157.1
   tns min -138799.6

Insertion delay and skew from the project's own script (``make check-physical``), measured from
the ``core_fast`` and ``core_slow`` pins with placement estimates for the wires:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion (ps, limit 350)
     - skew (ps, limit 80)
   * - FAST, SS
     - 704.8
     - 304.6
   * - FAST, TT
     - 588.5
     - 262.9
   * - FAST, FF
     - 529.1
     - 241.8
   * - SLOW, SS
     - 816.8
     - 318.8

.. code-block:: text

   physical: FAIL utilization 57.2% (target 53% within 2 points), 26256 of 45917 um2
   physical: PASS SLVT 8.9% of cells (at most 32%), 9910 of 111734
   physical: FAIL cells 111746 with 12 macros (ceiling 100000)

The latest sink in every case is bank 0's clock pin, which hangs on a register leaf about 40 um
away, and the earliest is a register near the switch. Setup got 144 ps worse from placement to the
tree, mostly from the late bank clocks. The plan's tree (from the output gate, an own trunk on M6
and M7, leaf buffers for the macros matched to the register latency) is the next step, before any
routing.

A probe of global routing on this database (``global_route -congestion_iterations 20
-allow_congestion`` on 8 threads, from a script outside the flow) went through three rounds of
extra iterations to remove overflow in 31 minutes without printing an overflow figure, and was
stopped. The tool's own lines:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_return_crossing.output_clk
   [INFO GRT-0102] Start extra iteration 1/20

Routing is therefore not judged yet. The congestion map has to be read from a run that finishes
(for example with fewer iterations) before detailed routing is tried, and the queue table's
select and read trees, which spread across the middle of the die, are the first suspect.
