Run 39: first build of the round-robin selects, and the RTL comparison's cause
==============================================================================

Run 39 is ``make signoff SIGNOFF_THREADS=14`` in a fresh clone of e5a87da (RTL: round-robin
pending scan in the extension tracker, round-robin read-back, read candidate, queue-state and
tracker selects through ``dqp_round_robin``, and the read crossing counting the read on offer
through a core reset; flow as 19998b6), started at 17:01 with the lock folder beside the clone.
Beside it ran the testbench helpers' runs and the variant syntheses below. It was stopped after
global route, because that stage missed by far more than any earlier build.

.. list-table:: FAST setup at SS (ps), run 39 against run 38
   :header-rows: 1

   * - stage
     - run 39
     - run 38
   * - synthesis, cells
     - 103,822
     - 101,826
   * - placement, after repair (ideal clocks)
     - -17.6 (``u_walker_pool.candidate_read_address_reg[12]``)
     - -1.0
   * - tree stage, after repair
     - -49.9, TNS -2,953
     - -30.7
   * - global route, before repair
     - -287.9
     - not recorded
   * - global route, after repair
     - -163.7, TNS -46,559
     - -105.8, TNS -11,774

Endpoints under +25 ps at global route by class (``scripts/endpoint_classes.tcl``, fitted
estimates, SS alone, ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - run 39
     - run 38
   * - a, line cache bank address
     - 4
     - -68.0
     - +2.4
   * - b, pointer address
     - 1
     - -108.8
     - -89.4
   * - c, bank enable and write
     - 4
     - -87.7
     - -38.2
   * - d, write refused, committed
     - 2
     - -154.9
     - -74.0
   * - h, extension tracker
     - 280
     - -66.7
     - -54.3
   * - i, queue table
     - 913
     - -96.0
     - -58.1
   * - j, other
     - 522
     - -117.1
     - -101.6

Every class was worse, the lookup classes most, on paths that the new selects do not touch. The
worst path, ``u_command_intake.lookup_low_reg[9]`` to ``u_line_cache.write_committed_reg``, spends
about 250 ps between the predecode register and the first gate of the table's read, with two
``BUFx16f`` wire buffers. The placed queue table of run 39 is not one cluster: each group of 16
entries sits within about 29 x 14 um, but the 16 groups spread over 240 um of the core's width, and
every bit of the low predecode reaches one entry of every group (one bit's entries span about
221 x 60 um). Run 40 (the same RTL with the fixes below, at seven threads) reached -97.3 ps at
global route, so part of run 39's loss is the spread between builds.

RTL comparison
--------------

The sign-off item ``rtl`` had failed on run 38. We compared the synthesized netlist of each
variant with the RTL (``signoff run --only rtl`` on a database placed only to the floorplan, four
threads, about 8 minutes each):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - a789f27 (release 1.1)
     - PASS, 6 of 6 items
   * - 8061d12 (R31)
     - FAIL, 3,627 RTL registers without a partner
   * - a789f27 with R31's line cache
     - PASS
   * - a789f27 with R31's event registers
     - FAIL
   * - the same, status bits from the command again (``status_stage`` removed)
     - PASS
   * - the same, ``event_stage`` removed and ``status_stage`` kept
     - FAIL
   * - e5a87da, ``status_stage`` with the core's reset, arrays mapped before the memory passes
     - PASS

R31's ``status_stage`` register (two bits, no reset, loaded from ``command_status``) is an exact
copy of the response unit's ``stage_status[0]``. With it in the RTL the comparison pairs none of
the refill loop's registers, and every reported difference comes through them. a8e9e6e gives
``status_stage`` the reset of the other event registers, which changes no output. Synthesis now
also maps register arrays to flops before the memory passes: ``opt_mem_widen`` had joined the
words of arrays such as ``side_owner_stage`` into one, so the flops of word 1 were named after
word 0. ``make ci`` now runs the comparison on its placed database (``signoff_rtl``, 565 s in
the CI run of 865bbc4).

Not done: detailed routing and everything after it (stopped), and no sign-off of run 39.
