Run 31: setup endpoints of release 1.1 by class, and the skew step held to the tree's limits
=========================================================================================

Two readings of run 27's databases (release 1.1, a789f27), with no new build. The endpoints are
grouped by their capture registers with ``scripts/endpoint_classes.tcl`` (FAST at SS alone, the
sign-off SDC with its 5% derate). On the final block with sign-off's SS parasitics the worst path
reads +4.0 ps, the same path and slack as sign-off (3.968 ps).

Classes on the final block and at global route
----------------------------------------------

.. list-table:: Endpoints under +25 ps at SS, worst slack in ps (0 under 0 ps, 48 under 10 ps, 269 under 25 ps on the final block; 447, 544 and 784 at global route)
   :header-rows: 1

   * - class (capture registers)
     - final, count
     - final, worst
     - global route, count
     - global route, worst
   * - a, bank address
     - 25
     - +4.3
     - 32
     - -54.8
   * - b, pointer address
     - 8
     - +4.0
     - 8
     - -4.0
   * - c, bank enable and write
     - 5
     - +6.3
     - 8
     - -54.0
   * - d, ``write_refused``, ``write_committed``
     - 2
     - +7.1
     - 2
     - -43.4
   * - e, pointer enable and write
     - 1
     - +9.1
     - 2
     - -1.5
   * - f, event bits
     - 4
     - +10.7
     - 4
     - -11.8
   * - g, command status (``u_response.stage_status``)
     - 2
     - +20.2
     - 2
     - -3.1
   * - h, extension tracker
     - 80
     - +6.1
     - 232
     - -46.5
   * - i, queue table
     - 61
     - +4.5
     - 227
     - -47.2
   * - j, other
     - 81
     - +5.9
     - 267
     - -92.0

Classes a to g are launched by the D0 command registers (``lookup_low_reg``). Their paths share
the predecode wire (3 to 5 buffers, 180 to 220 ps) and the 256:1 read of the queue table. What
follows the hit decision is 14 to 20% of the path in classes a to e (the bank and pointer address
select, the enables and write terms) and 5 to 6% in f and g, which capture the status as it is.
Class h starts at the reorder buffer's commit registers, i at the extension tracker's pick or at
``write_committed``, and j is spread over the walker pool, the reorder buffer and the notice
intake. On the final block every capture clock of classes a to h passes clock buffers that the
final ECO had made slower.

Skew step within the tree's limits
----------------------------------

The final ECO's skew step now keeps a clock buffer swap only if the core tree stays within 350 ps
and 80 ps, as check-physical reads it, in FAST at SS and TT and in SLOW at SS (flow/eco_final.tcl,
three tree servers). On run 27's ``5_10_eco_slew.odb`` with its SPEF the tree read 363.5/94.1 ps
(FAST, SS), 361.7/94.6 ps (SLOW, SS) and 292.6/77.3 ps (FAST, TT) at the start, so no clock swap
could be kept.

.. list-table:: Skew step on run 27's block
   :header-rows: 1

   * - step
     - FAST setup at SS (ps)
     - core tree at SS (ps)
   * - before the step
     - -29.9
     - 363.5, 94.1
   * - as built (run 27)
     - +4.0 (72 swaps, 21 of them clock buffers)
     - 380.1, 110.7
   * - held to the tree's limits
     - -25.2 (42 register swaps, 68 clock swaps refused)
     - 363.5, 94.1

After the held step 35 endpoints fail: classes a (-18.5 ps), b (-25.2), c (-6.2), e (-20.6),
f (-19.6), g (-7.6) and two side-read registers of the line cache (-5.4 and -0.3 ps), all launched
by ``lookup_low_reg``. Class d reads +2.2 ps, h +0.7 ps and i +8.5 ps. So the margin that the
tree used to buy must come from the D1 logic of classes a to f. Class g captures the status as it
leaves the table read, so no change after the read can help it.

Not run: SLOW and SHIFT, and the other corners, on the class tables.
