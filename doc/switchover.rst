Clock switchover
================

The core tree of Lionrock-DQP is fed by one glitch-free mux, ``dqp_clock_switch``, at the
southwest corner. Each functional clock has a leg with its own synchronizers and an enable flop
that switches on the clock's falling edge, and one ``AO222x2`` output gate passes ``core_fast``,
``core_slow`` or ``scan_clk`` to the tree. The ring writes the rate in three steps: ``PORT_HOLD``,
``CLOCK_SELECT`` once the ports are closed, and ``PORT_HOLD`` = 0 after the neighbors have
switched (interface specification, section Clock switch). The old leg stops in its low phase and
the new leg starts after synchronization, so every phase at the tree is a full phase of one clock.

The requirement is a netlist simulation that switches from FAST to SLOW and back between bursts
of traffic, with no clock pulse shorter than half a ``core_fast`` period and no lost state. This
note describes that simulation as we hand it to the top level, and gives its results.

Bench
-----

The bench (``tests/switchover_tb.sv``) drives the block like its neighbors do. The core agent
runs on the tree root, the memory agent on ``mem_clk`` with an 8-cycle controller, and the ring
agent on ``ring_clk``. Every list word in the bench's DRAM is a function of its address, so each
response can be checked without a stored copy.

The sequence is:

1. Reset, then read ``ID`` over the ring.
2. FAST traffic: 8 notices on each queue and 5 dequeues each, so that packets are left in every
   queue. Three more notices go to every third queue just before the hold, so walks are in flight.
3. Switch to SLOW through the ring. A peek stays offered through the hold.
4. SLOW traffic: 4 more notices and 4 more dequeues on each queue.
5. Switch back to FAST.
6. FAST traffic until every queue is empty, then the final checks.

The full case uses 24 queues. The sweep and reset cases use 6, which shortens the traffic but
not the ring accesses.

State checks
^^^^^^^^^^^^

The bench keeps its own scoreboard rather than the reference model of the main testbench, because
that model reads the main testbench's memory model. It checks the same rules for the traffic it
sends:

- Every hit carries the next word of its queue in list order, with the extension pointers of a
  packet of three or more cells, and the request id of its command.
- Not ready and empty answers only where the queue's notices allow them, and reserved opcodes
  answer error with no data.
- No command, notice or response is transferred while the ports are held.
- Every memory read names an address that a notice gave, an extension read only follows a packet
  of three or more cells, and no tag is reused while its read is in flight.
- After the return to FAST every queue has delivered exactly the packets noticed (no walk lost),
  every command has been answered, no read is left at the memory and ``mrd_valid`` is low.
- The block's counters of commands, hits, not ready, empty, error and notices, read over the
  ring, equal the bench's counts (every notice counted). The counters of reads and returns are not
  compared.

Pulse measurement
^^^^^^^^^^^^^^^^^

The bench probes the output of the switch's output gate (the tree root), the clock pin of a
reset synchronizer flop, and on the final netlist the earliest and latest register clock pins
that no clock gate drives, as the timing run ranks them. Gated registers are not used as leaves,
because they may see no pulse while the ports are held. Every value change is recorded in fs, so
a pulse of zero width counts as 0 ps.

The gate's own pins are checked too, because a zero-delay simulator can merge a pulse of zero width
into its neighbors and a timed one swallows a pulse shorter than a gate delay. At most one enable
may be high, and an enable may change only while its clock pin is low, not in the time step in
which that clock rises. The run reports how far each enable change lies after the clock's last fall
and before its next rise at the gate.

Each phase is filed as steady FAST, steady SLOW or switch. A switch phase is one of the first three
to end at its probe after an enable change (the old clock's last phase, the gap and the new clock's
first phase), or one that ends while both enables are equal.

Threshold
^^^^^^^^^

The bound is half the ``core_fast`` period, 444.4 ps. The zero-delay runs simulate at a 1 ps step,
and the bench makes ``core_fast`` from a 445 ps low and a 444 ps high phase (889 ps period). The
bound at that step is therefore 444 ps, the shortest high phase of the bench's own clock, and a
phase of 443 ps fails. This is the specification's measurement (plan, section Switchover
measurement), and the selftest of ``make check-switchover`` includes a 443 ps high phase.

With delays each probe carries the rise and fall differences of its path (design review, R11).
At FF the ordinary FAST low phase at the latest leaf is 423 ps, and at SS 413 ps, so the bound
cannot be applied as it stands. The timed runs simulate at 0.1 ps, the SDF's resolution, and a
phase passes when it is at least 444 ps plus the distortion that the same probe shows on steady
FAST phases of the same level, less the difference between the two legs' delays to that probe
(2.9 ps at FF, 4.4 ps at SS, taken from the same run). The margin in the table is how far the
shortest switch phase lies above the shortest steady FAST phase of its level at that probe. A
margin of 0 means that the shortest phase near a switch is an ordinary FAST phase.

Delays
------

The delays come from the routed database. ``scripts/switchover_sdf.tcl`` reads it with the
extracted parasitics of the hand-off views (or extracts them itself with the same rules when the
views are missing), takes the Liberty files of one corner from ``cell_libs``, applies the FAST
constraints without their on-chip variation derates, and writes an SDF. SS is taken at its late
values and FF at its early values. The SRAM and register file macros have a typical view only, so
their delays (218 ps clock to output) are the same at both corners, and figures that rest on them
are estimates. The same run names the early and late leaves and their clock arrivals.

Icarus looks up every SDF instance and port by a linear search of its scope. In this flat netlist
of about 250,000 instances, ``$sdf_annotate`` had not finished the interconnect entries after
several minutes, and the cell entries alone cost minutes for each simulation, so the SDF is
written into the netlist instead (``scripts/switchover_sdf.py``):

- Every loaded input pin gets its own net behind a continuous assignment with a rise and a fall
  delay: the interconnect delay to that pin, plus the cell arc of the pin's driver if the driver
  is a flop, latch, clock gate, macro, XOR or XNOR, plus the pin's own arc to the output if its cell is
  a unate gate with one output. Every arc of the buffers, inverters, clock gates and of the
  output gate is therefore used as written, per input pin and per edge.
- Where several arcs end at one output of such a cell, the output takes the largest at SS
  and the smallest at FF.
- Conditional arcs are not matched. An arc with an unconditional entry uses it, and one with only
  conditional entries takes the largest at SS and the smallest at FF.
- Timing checks are not simulated. Setup and hold are the timing run's job, and a violation shows
  here only through the scoreboard.
- The wires to output ports are left out, because the bench samples outputs at the clock pin.

Annotation is checked in three ways. The preparation fails when an SDF instance or pin is missing
from the netlist or a timed gate's input has no arc, and it reports how many arcs went where. A
timed run fails without a delay from ``core_fast`` to the root, and when the simulated arrival at
the early or late leaf differs from the timing run's by more than 5 ps (about 0.5 ps in run 13).
The selftest case of ``make switchover`` moves the fast enable 600 ps late at the gate in the SS
SDF and must fail on the enable check.

In a timed run the registers clock up to half a period after the pins, so the agents set each
input 60% of a period after their clock edge (533 ps on the core clock, 600 ps on ``mem_clk``,
6 ns on ``ring_clk``), past every register's clock and well ahead of the next, as a neighbor whose
tree matches the block's would.

Cases
-----

``make switchover`` runs every case of ``tests/cases/switchover_cases.txt`` on
``$(BUILD_DIR)/6_final.v`` and the routed database, four simulations at a time, and writes the
table below into the build folder and into this document. ``make check-switchover`` is the
zero-delay run alone, which CI runs on the synthesized netlist.

- Full traffic, zero delay and with the SDF at SS and at FF.
- A phase sweep: ``core_slow`` is started at 12 offsets through its period and ``ring_clk`` at 12
  offsets through its own on another stride, so the select reaches the switch at spread phases of
  both core clocks. The table gives where each select change fell, in ps after the last rise of
  each clock. Zero delay for all 12, and alternately SS and FF with delays.
- Resets during a switch: ``core_rst_n``, ``mem_rst_n``, ``ring_rst_n`` and all three, each held
  for the specified 100 ns from 1 ns after the select reaches the switch, in the switch to SLOW
  and in the one back. All three also 2 to 5 ns after the select, around the rise of the slow
  enable (design review, R21). After the reset the bench finishes the switch as the interface
  specification allows: a core or memory reset must leave the switch to complete, all three must
  leave the mux on FAST, and a ring reset may leave either rate. A core reset clears the bench's
  queue bookkeeping and counters, since the block loses all queue state then.

FAST misses setup at SS in run 13 (worst slack -259.1 ps, total -190 ns), so traffic in FAST at
SS delivers wrong words and loses queue state. The full-traffic SS case stays in the table as a
miss, and the other SS cases run the switch without traffic, which measures the pulses and the
hold and switch handshakes only. No-lost-state with delays is therefore shown at FF only.

Results
-------

On run 13's routed database every case that reached a switch passed. Each phase next to a
switch was an ordinary phase of one clock, so the margin is 0 everywhere, and the shortest phases
are the ordinary FAST low phases at the latest leaf (423.2 ps at FF, 413.1 ps at SS). At the gate
each enable changed at least 101.8 ps (FF) and 225.2 ps (SS) after its clock fell and at least
306.0 ps and 130.2 ps before it rose. The full-traffic case at SS fails on setup, as described
above. The table is replaced by each run of ``make switchover``.

.. Generated by make switchover from here

Made by ``make switchover`` from the database in build/dqp with parasitics from ``dqp_top_SS.spef``, 44 cases in 27 minutes.

- SS: 121923 cells, 243437 cell arcs at their input pin and 23167 at their output (1672 outputs taking one of several arcs), 321496 of 321863 interconnect delays (367 to output ports left out), 0 cells without an SDF entry, 304639 conditional arcs and 680951 timing checks not used; early leaf ``u_counters.counter_reg[48]/CLK`` (282.6 to 297.1 ps), late leaf ``u_core.u_read_issue.extension_passed_reg[1]/CLK`` (308.5 to 329.2 ps)
- FF: 121923 cells, 243437 cell arcs at their input pin and 23167 at their output (1672 outputs taking one of several arcs), 321496 of 321863 interconnect delays (367 to output ports left out), 0 cells without an SDF entry, 304639 conditional arcs and 680951 timing checks not used; early leaf ``u_counters.port_hold_reg/CLK`` (197.8 to 206.7 ps), late leaf ``u_core.u_notice_intake.state_write_data_reg[17]/CLK`` (219.4 to 232.1 ps)

.. list-table::
   :header-rows: 1

   * - case
     - delays
     - select at the switch (ps after core_fast / core_slow rise)
     - reset
     - shortest high / low at the root (ps)
     - shortest high / low at the leaves (ps)
     - margin (ps)
     - result
   * - zero_delay
     - zero delay
     - 633/977, 774/473
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - ss_traffic
     - SDF at SS, max
     - 347/695, 707/843
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_traffic
     - SDF at FF, min
     - 840/1184, 764/15
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - zero_phase_00
     - zero delay
     - 693/1168, 864/604
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_01
     - zero delay
     - 415/1225, 144/656
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_02
     - zero delay
     - 362/607, 759/702
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_03
     - zero delay
     - 305/0, 476/769
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_04
     - zero delay
     - 695/721, 424/152
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_05
     - zero delay
     - 637/113, 587/213
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_06
     - zero delay
     - 585/829, 93/924
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_07
     - zero delay
     - 749/890, 478/321
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_08
     - zero delay
     - 470/946, 199/377
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_09
     - zero delay
     - 639/998, 810/434
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_10
     - zero delay
     - 361/1055, 90/486
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_phase_11
     - zero delay
     - 750/442, 700/542
     - none
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - ss_phase_00
     - SDF at SS, max
     - 658/162, 842/884
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_01
     - SDF at FF, min
     - 622/99, 355/867
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_phase_02
     - SDF at SS, max
     - 769/939, 64/328
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_03
     - SDF at FF, min
     - 512/207, 466/311
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_phase_04
     - SDF at SS, max
     - 881/384, 176/1106
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_05
     - SDF at FF, min
     - 402/315, 356/419
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_phase_06
     - SDF at SS, max
     - 103/1161, 287/550
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_07
     - SDF at FF, min
     - 67/1097, 689/532
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_phase_08
     - SDF at SS, max
     - 435/1273, 619/662
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_09
     - SDF at FF, min
     - 178/541, 800/1309
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_phase_10
     - SDF at SS, max
     - 547/718, 731/107
     - none
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ff_phase_11
     - SDF at FF, min
     - 289/1318, 243/89
     - none
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - zero_reset_core_1
     - zero delay
     - 658/927, 558/1127
     - core at 689 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_core_2
     - zero delay
     - 658/927, 608/1027
     - core at 1089 ns in the switch to FAST
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_mem_1
     - zero delay
     - 658/927, 342/448
     - mem at 689 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_mem_2
     - zero delay
     - 658/927, 608/1027
     - mem at 1089 ns in the switch to FAST
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_ring_1
     - zero delay
     - 658/927, 568/1107
     - ring at 689 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_ring_2
     - zero delay
     - 658/927, 608/1027
     - ring at 1089 ns in the switch to FAST
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_1
     - zero delay
     - 658/927, 653/937, 151/1052, 759/503
     - all at 689 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_2
     - zero delay
     - 658/927, 608/1027
     - all at 1089 ns in the switch to FAST
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_1_2ns
     - zero delay
     - 658/927, 653/937, 151/1052, 538/1167
     - all at 690 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_1_3ns
     - zero delay
     - 658/927, 653/937, 151/1052, 538/1167
     - all at 691 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_1_4ns
     - zero delay
     - 658/927, 653/937, 151/1052, 312/508
     - all at 692 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - zero_reset_all_1_5ns
     - zero delay
     - 658/927, 653/937, 151/1052, 759/503
     - all at 693 ns in the switch to SLOW
     - 444 / 445
     - 444 / 445
     - 0
     - PASS
   * - ff_reset_all_1_3ns
     - SDF at FF, min
     - 644/465, 864/1148, 137/590, 749/45
     - all at 682 ns in the switch to SLOW
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ff_reset_core_2
     - SDF at FF, min
     - 644/465, 377/1233
     - core at 1070 ns in the switch to FAST
     - 450.2 / 438.8
     - 462.1 / 424.5
     - 0
     - PASS
   * - ss_reset_all_1_3ns
     - SDF at SS, max
     - 402/585, 390/588, 784/710, 79/99
     - all at 462 ns in the switch to SLOW
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - ss_reset_ring_2
     - SDF at SS, max
     - 402/585, 586/1307
     - ring at 710 ns in the switch to FAST
     - 459 / 430
     - 481.7 / 406
     - 0
     - PASS
   * - selftest_late_enable
     - SDF at SS with the fast enable 600 ps late
     - 402/585, 586/1307
     - none
     - n/a / n/a
     - n/a / n/a
     - n/a
     - failed as expected

Selftest:

- selftest_late_enable: failed as expected: SWITCHOVER FAIL at 715.674 ns: fast enable of the output gate went to 1 with core_fast at 1: phase of 0 ps or cut

.. to here.

Not covered
-----------

- A switch at TT, and at SS with traffic, which needs FAST setup met at SS.
- The counters of reads sent and returns taken.
- Scan mode. The scan clock's pair of the output gate is held off, and the scan shift simulation
  covers it.
- The switch while the ports are not held, which the ring station does not allow.
