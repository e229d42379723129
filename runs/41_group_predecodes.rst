Run 41: a copy of each low predecode for every group of the queue table
=======================================================================

The lookup classes of runs 38 to 40 start at ``u_command_intake.lookup_low_reg`` and spend about
250 ps of buffered wire before the first gate of the table's read (run 39). The placer keeps each
group of 16 queue entries within about 29 x 14 um, around its part of the read's OR tree, but
spreads the 16 groups over 240 um of the core's width, and every bit of a low predecode reaches
one entry in every group. Run 41 tried 16 kept copies of each low predecode, one per group, so
that each copy is placed beside its group: the dequeue's (``d0_low``), the notice count read's
(``read_low``) and the read candidate's (``candidate_low``), 768 flops in all. The queue table's
``dqp_select_read`` takes one low vector per group. The change was applied to a clone of 865bbc4
and built to global route at seven threads beside run 40's later stages. All twelve testbench runs
passed on it with the figures of 865bbc4.

.. list-table:: FAST setup at SS (ps), run 41 against run 40 (same RTL without the copies)
   :header-rows: 1

   * - stage
     - run 41
     - run 40
   * - synthesis, cells
     - 106,291
     - 103,928
   * - placement, after repair
     - -3.7
     - -16.8
   * - tree stage, after repair
     - -42.8, TNS -7,965
     - -50.8, TNS -3,176
   * - global route, before repair
     - -344.8
     - -277.3
   * - global route, after repair
     - -148.9, TNS -103,971
     - -97.3, TNS -18,985

.. list-table:: Endpoints under +25 ps at global route by class (ps)
   :header-rows: 1

   * - class
     - run 41
     - run 40
   * - a, line cache bank address
     - +6.4
     - -36.9
   * - b, pointer address
     - -24.4
     - -40.2
   * - c, bank enable and write
     - -35.0
     - -19.0
   * - d, write refused, committed
     - -142.4
     - -88.2
   * - e, pointer enable and write
     - -28.1
     - -34.3
   * - f, event bits
     - -26.2
     - -10.0
   * - g, command status
     - -42.2
     - -9.1
   * - h, extension tracker
     - -85.7 (278 endpoints)
     - -36.7 (179)
   * - i, queue table
     - -84.7 (321)
     - -53.1 (366)
   * - j, other
     - -157.7 (1,273)
     - -77.5 (497)

With the copies, no lookup class starts at a predecode register any more: their worst paths now
start at the entries' fill registers. The block as a whole got worse, though. Class j is led by
the return crossing's ``rt_data`` registers (-157.7 ps from ``g_walker[9].u_walker.in_rob_reg``)
and the read candidate's ``candidate_read_address`` (-103.4 ps): the candidate's 256 copies load
from the same 16:1 walker select as that register, so they lengthen the C1 path that they were to
relieve. The copies stay out of the RTL. Run 42 tries the dequeue's copies alone.
