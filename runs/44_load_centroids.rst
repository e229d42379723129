Run 44: the predecode registers moved to their loads after global placement
===========================================================================

Run 44 builds the RTL and flow of 9ef8960 (run 40's) with one change in ``flow/place.tcl``: after
global placement, each of the 64 predecode registers of the dequeue's lookup
(``u_command_intake.lookup_high_reg``, ``lookup_low_reg``) and of the notice count read
(``u_notice_intake.read_high_reg``, ``read_low_reg``) is moved, with the inverters and buffers that
it drives, to the mean location of its loads, before the placement's repair. It reuses the
synthesis, floorplan and grid of the repeat of run 40 (run 43's record), so both start from one
global placement, and ran to global route at seven threads. The change stays out of the flow.

Why: in run 40 the low predecode registers sit at x = 57 to 66 um while each low bit selects one
entry of every group of 16, and the groups spread from x = 4 to 250 um (``images/units_40.png``);
the high bits sat up to 115 um from their groups. The move took each high bit to its group (for
example ``lookup_high_reg[5]`` from x = 113 to 211 um) and each low bit to the middle of the table
(``lookup_low_reg[11]`` from (60.0, 107.7) to (108.6, 87.5) um, among 114 loads).

.. list-table:: FAST setup at SS (ps)
   :header-rows: 1

   * - stage
     - run 44
     - run 40 (and its repeat)
   * - placement, after repair
     - -16.3, TNS -2,993
     - -16.8
   * - tree stage, after repair
     - -43.5, TNS -4,773
     - -50.8, TNS -3,176
   * - global route, before and after repair
     - -310.8; -190.4, TNS -87,421
     - -277.3; -97.3, TNS -18,985

.. list-table:: Endpoints under +25 ps at global route by class (``scripts/endpoint_classes.tcl``, ps)
   :header-rows: 1

   * - class
     - run 44
     - run 40
   * - a, line cache bank address
     - -63.9
     - -36.9
   * - b, pointer address
     - -131.3
     - -40.2
   * - c, bank enable and write
     - -86.3
     - -19.0
   * - d, write refused, committed
     - -191.0
     - -88.2
   * - e, pointer enable and write
     - -125.6
     - -34.3
   * - f, event bits
     - -53.5
     - -10.0
   * - g, command status
     - -52.6
     - -9.1
   * - h, extension tracker
     - -111.1
     - -36.7
   * - i, queue table
     - -158.3
     - -53.1
   * - j, other (``u_notice_intake.notice_count_reg[11]``, from ``read_low_reg[15]``)
     - -189.1
     - -77.5

Every class is worse, by 27 to 112 ps. A register's loads include both the entries' select gates
and the read's AND gates, which global placement had put beside the read's consumers in the
channels, so their mean lies between the two, and the move lengthened the wire from the register
to the read's gates while the return from the entries stayed as it was. A move after global
placement leaves the rest of the placement built around the registers' old places; the read's
gates and buffers would have to move with them. Not tried: pulling the registers toward their
loads inside global placement (net weights or a region).
