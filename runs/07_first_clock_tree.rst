07 First clock tree
===================

Scan stitching, clock tree and a SHIFT hold stage on a netlist synthesized from the working RTL
between commits eee18b2 and e228cc9 (not committed as such), placed without timing repair. The
run was made to prove the stages, not to close timing.

Scan: 16 chains stitched by location. Chains 0 to 12 hold 1,229 or 1,230 core flops each, chain 13
the 248 ``mem_clk`` flops, chain 14 the 122 ``ring_clk`` flops, and chain 15 the clock switch's 18
SDFL flops from the RTL. No chain ends on a synchronizer's first stage. The scan shift simulation
passed all 16 chains on a netlist written from this database.

Clock tree: the stock tree builder with an SLVT root buffer, SLVT buffers, clusters of 16, and the
clock gates and switch cells swapped to SLVT.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion to flops (ps)
     - macro clock pins (ps)
     - skew (ps)
   * - ``core_fast``, SS
     - 327 to 451
     - up to 530 (bank 0)
     - 184
   * - ``core_fast``, FF
     - 217 to 371
     -
     - 154
   * - ``mem_clk``, SS
     - 94 to 131
     -
     - 38
   * - ``ring_clk``, SS
     - 84 to 116
     -
     - 33

Both the 350 ps insertion limit and the 80 ps skew limit are missed. On the worst path there are two
tree buffers ahead of the output gate (33 ps), two long-wire buffers after it (94 ps), three
balancing buffers (60 ps) and eight BUFx12f levels in the register tree (about 250 ps). The next
tree must start at the output gate, use the plan's own trunk on M6 and M7 and larger clusters, and
give each macro a leaf buffer matched to the register latency.

After the tree, FAST setup was -1,079.8 ps (TNS -4,681,173) and hold -61.2 ps over 5,101
endpoints, mostly SRAM inputs behind the late bank clocks. ``repair_timing`` did not finish a first
iteration in 10 minutes for either setup or hold, so both are switched off in this stage for now.
SHIFT after the hold stage: setup -946.9 ps, hold -475.1 ps, from functional D paths between the
core and the memory-side registers, whose trees differ by about 480 ps at FF.

``scan_enable`` and ``scan_mode`` had been left unbuffered (16,888 loads), because every mode holds
them by case analysis and the resizer skips constant nets. The scan stage now buffers them.

Global route ran for more than an hour in its congestion iterations without finishing and was then
lost, so there are no overflow, routed timing, DRC or GDS figures from this run.
