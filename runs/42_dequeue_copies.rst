Run 42: per-group copies of the dequeue's low predecode alone
=============================================================

Run 41's copies of all three low predecodes took the lookup classes off the predecode but
lengthened the read candidate's C1 path. Run 42 keeps only the dequeue's 16 copies of
``d0_low`` in the command intake (256 kept flops; the notice and candidate reads take one low
vector again, repeated for every group), on a clone of 211ecee, built to global route at six
threads beside run 40's ECO rounds. The directed, workload, fairness and ``reset_core`` runs
passed on it. The change stays out of the RTL.

.. list-table:: FAST setup at SS (ps)
   :header-rows: 1

   * - stage
     - run 42
     - run 41 (three copies)
     - run 40 (no copies)
   * - synthesis, cells
     - 104,231
     - 106,291
     - 103,928
   * - placement, after repair
     - -24.5
     - -3.7
     - -16.8
   * - tree stage, after repair
     - -31.9, TNS -3,145
     - -42.8, TNS -7,965
     - -50.8, TNS -3,176
   * - global route, before repair
     - -159.2
     - -344.8
     - -277.3
   * - global route, after repair
     - -109.9, TNS -34,787
     - -148.9, TNS -103,971
     - -97.3, TNS -18,985

.. list-table:: Endpoints under +25 ps at global route by class (ps)
   :header-rows: 1

   * - class
     - run 42
     - run 40
   * - a, line cache bank address
     - -11.4
     - -36.9
   * - b, pointer address
     - -3.4
     - -40.2
   * - c, bank enable and write
     - -1.5
     - -19.0
   * - d, write refused, committed
     - -86.4
     - -88.2
   * - e, pointer enable and write
     - -1.7
     - -34.3
   * - f, event bits
     - -37.8
     - -10.0
   * - g, command status
     - -36.5
     - -9.1
   * - h, extension tracker
     - -36.1
     - -36.7
   * - i, queue table
     - -65.4
     - -53.1
   * - j, other (``u_notice_intake.notice_count_reg[11]``)
     - -102.5
     - -77.5

The copies lift the classes that the predecode limited (a, b, c and e) by 18 to 37 ps. Class d
is not limited by it: its worst path now starts at an entry's fill register and spends 205 ps
after ``lookup_use`` on the way to ``u_line_cache.write_committed_reg``, so it needs those
registers, or the terms that they take, beside the table's read. Class j is led by the notice
count read, whose predecode has no copies here. The block's worst slack and TNS moved by as much
between runs 39 and 40, which built the same RTL, as between runs 40 and 42, so one build per
variant cannot rank them. Not done: the copies for the notice count read alone, and a fix of
class d.
