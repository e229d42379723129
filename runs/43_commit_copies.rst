Run 43: copies of write_committed for the queue table and the walker pool, stopped at global route
==================================================================================================

Run 43 is ``make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record`` in a fresh clone of
b082d00 (the queue table and the walker pool take their own copies of the line cache's
``write_committed`` register), with an empty build folder. It was stopped after global
route, since its repaired global route read -243.0 ps, about 146 ps worse than run 40's.

Why the copies: a build of 9ef8960 (the RTL and flow of run 40) to global route at seven threads,
beside this run, read exactly run 40's figures (-277.3 ps before the global route's repair,
-97.3 ps after it): the flow repeats at a fixed thread count. Its ``write_committed`` register
missed setup at both ends, on its input by -88.2 ps (the queue table's dequeue read, launched by
``lookup_low_reg[15]``) and on its outputs by -53.1 ps (to ``g_entry[144].u_entry.pending_reg``)
and -39.0 ps (to the walker pool's ``candidate_read_address_reg[9]``). At the tree stage the same
register read -78.0 ps in and -65.9 ps out, with four wire buffers (320 ps) between it and the
table's commit select. No skew of its clock can mend both ends. The line cache's
``write_refused`` read -54.1 ps in and -36.9 ps out (to ``d2_other_address``, behind an RVT
NAND2 of 184 ps that repair can size).

.. list-table:: FAST setup at SS (ps)
   :header-rows: 1

   * - stage
     - run 43 (b082d00, 14 threads)
     - run 40 (a8e9e6e, 7 threads to global route)
   * - synthesis, cells
     - 104,370
     - 103,928
   * - placement, after repair
     - -28.8 (``u_response.stage_pointers_reg[0]``)
     - -16.8
   * - tree stage, after repair
     - -76.1, TNS -4,615 (``u_notice_intake.notice_count_reg[11]``)
     - -50.8, TNS -3,176
   * - global route, before and after repair
     - -359.9; -243.0, TNS -94,300
     - -277.3; -97.3, TNS -18,985

.. list-table:: Endpoints under +25 ps at global route by class (``scripts/endpoint_classes.tcl``, ps)
   :header-rows: 1

   * - class
     - run 43
     - run 40
   * - a, line cache bank address
     - -72.1
     - -36.9
   * - b, pointer address
     - -233.4
     - -40.2
   * - c, bank enable and write
     - -94.0
     - -19.0
   * - d, write refused, committed
     - -122.8
     - -88.2
   * - e, pointer enable and write
     - -236.8
     - -34.3
   * - f, event bits
     - -102.2
     - -10.0
   * - g, command status
     - -90.4
     - -9.1
   * - h, extension tracker
     - -194.8
     - -36.7
   * - i, queue table
     - -135.7
     - -53.1
   * - j, other (run 43: ``u_response.stage_pointers_reg[0]``; the copies at -150.5 and -147.1)
     - -242.7
     - -77.5

Every class is worse, the copies among them, so the loss is the placement's and not the copies'
alone. The worst path runs from ``lookup_low_reg[15]`` through 13 buffers: 532 ps from the
register to the first AND gate of the pointer read, against 240 ps in run 40.

.. image:: images/units_43.png

.. image:: images/units_40.png

The registers of the core's units at global route (``scripts/unit_map.tcl`` and
``scripts/unit_map.py``; combinational cells keep no unit name after flat synthesis and are not
drawn): run 43 above, run 40's repeat below. Queue table grey, command intake red, line cache
blue, reorder green, walker pool orange, extension tracker purple, notice intake cyan, response
yellow, macros light green; large squares are the dequeue's predecode registers (red), the line
cache's write outcome registers (black) and run 43's copies (magenta). The queue table's 7,669
registers spread over the whole core in groups of 16 entries, each group within about 50 um, the
groups from x = 4 to 250 um, while the predecode registers that select them sit in the west and
middle channels between the bank macros (run 40: the low bits at x = 57 to 66 um, every low bit
selecting one entry of every group). In run 43 the copies sit in the middle channel beside the
predecode registers, not among the entries.

A build of b082d00 at seven threads read run 43's figures exactly after placement (-28.8 ps,
TNS -3,483) and after the tree stage (-76.1 ps, TNS -4,615), and was stopped there: the thread
count does not move these stages, the netlist does. One build cannot rank the copies against
that spread, and in this one they did not reach the entries, so they were taken out again
(322c178). Run 44 moves the predecode registers to their loads after global placement instead.
