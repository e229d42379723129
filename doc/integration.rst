Lionrock-DQP integration notes
==============================

Lionrock-DQP is handed to the chip top as one hard block, ``dqp_top``, a flat netlist around 12
SRAM macros (116,912 placed cells in run 27). The die is 268.92 x 179.28 um and the core 262.44 x
174.96 um, both fixed at RTL freeze. Signals use M1 to M7 and the block's power mesh uses M8 and
M9, so the top routes nothing across the block. The supply pins are the M9 straps, 12 of VDD and
12 of VSS, 1.6 um wide on a 21.6 um pitch per net.

The block is signed off as release 1.1. The figures come from run 27, one ``make signoff
SIGNOFF_THREADS=11`` in a fresh clone of commit a789f27 that rebuilt every stage, and from the
views made from its final database (``runs/27_release.rst``). The RTL carries change R26 of the
design review (Lionrock-DQP design review), which takes ``rsp_ready`` off the response buffer's
clock gates. The core tree is the four-way H-tree of the plan (section Four-way core tree), with
its trunk and H nets on M6 and M7.

The second routed ECO round of run 27 found no clock gate whose enable needed a later clock, so it
put in no delay buffers (0 buffers ahead of 0 gates). It repaired slew at FF, setup and hold and
routed every net again. Threshold-voltage swaps on that round's extracted block (38 cells) and a
final ECO followed, which change no wire: its skew step took 42 capture registers to SLVT and 21
clock buffers one or two flavors slower (10 leaf ``BUFx5``, 6 local buffers and 5 H-tree taps),
so the clock figures below include that useful skew. Sign-off of run 27 ends with this line::

    SIGNOFF PASS dqp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup, hold and slew are met in every mode at every corner (FAST setup +4.0 ps at SS, hold 3.0 ps
at FF, worst slew 0.2843 ns at SS). Our physical check fails on the core tree's insertion delay
and skew at SS (section Clocks). It reports the utilization (58.1% of the core) without judging
it, because the outline's 53% is checked on the placed design. Figures that were not measured
again on run 27 are marked with their run. The ports and ring registers are specified in the
interface specification (Lionrock-DQP interface), and the sizes and budgets are derived in the
plan (Lionrock-DQP plan).

Pins
----

Positions are the pin centers along the edge, in um from the west end of the north and south
edges and from the south end of the west and east edges. They were checked against the LEF view
of run 27 and have not moved since run 13.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layers
     - position (um)
   * - west, southwest corner
     - ``core_fast``, ``core_slow``, ``core_rst_n``
     - M4
     - 3.2 to 5.1
   * - west
     - ``deq_`` (18 pins), ``ntc_`` (50 pins)
     - M4, M6
     - 82.2 to 133.3
   * - east
     - ``rsp_`` (258 pins)
     - M4, M6
     - 53.3 to 104.2
   * - south
     - ``mem_clk``, ``mem_rst_n``, ``mrd_`` (42 pins), ``mrt_`` (138 pins)
     - M5, M7
     - 111.6 to 155.2
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_`` (100 pins)
     - M5, M7
     - 119.6 to 148.8
   * - north
     - ``scan_clk``, ``scan_mode``, ``scan_enable``, ``scan_out`` (16 pins)
     - M5, M7
     - 121.1 to 149.3
   * - north
     - ``scan_in`` (16 pins), one over each chain's stripe of the core
     - M5, M7
     - 6.7 to 266.7
   * - M9, over the die
     - ``VDD``, ``VSS``
     - M9
     - 12 straps of each, from y = 2.2 to 177.1

Clocks
------

``core_fast`` (1.125 GHz) and ``core_slow`` (0.75 GHz) come from the PLL cluster at the block's
southwest corner. The block's glitch-free mux selects one of them for the single core tree, and the
clock that reaches the core ports is the selected one. The unselected clock may stop, but both must
run from before a switch is requested until it has finished, and while all three resets are
asserted together, because the mux hands over on edges of both.

``mem_clk`` (1.0 GHz) comes from the memory controller and ``ring_clk`` (100 MHz) from the register
ring. Both are asynchronous to the core and to each other. ``scan_clk`` (100 MHz) is used only with
``scan_mode`` high.

The insertion delay from the corner pins to each core register may be at most 350 ps in both modes,
with at most 80 ps of skew, to match the neighbors' trees. Run 27 misses both at SS and meets both
at TT and FF, where the skew at TT (78.6 ps in FAST, 79.0 ps in SLOW) is within 1.4 ps of its
limit. The table gives the core tree's latency from the pin to the latest and earliest core
sinks (register and macro clock pins) for balancing with the neighbors. The model column is the
rising ``max_clock_tree_path`` of ``core_fast`` or ``core_slow`` in the Liberty view of run 27,
written without a driver at the pin and without the 5% OCV derate. The check columns come from our
physical check on run 27 with the extracted parasitics, which times the pin with a
``BUFx4_ASAP7_75t_R`` driver and the derate, as sign-off does. The last two columns are the same
check with the derate taken out, which is the figure to match when the top applies its own derates.
They lie 3.0 to 6.6 ps above the model, which leaves the driver out.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - model, latest (ps)
     - check, latest (ps)
     - check, earliest (ps)
     - check, skew (ps)
     - no derate, latest (ps)
     - no derate, skew (ps)
   * - FAST
     - SS
     - 355.4
     - 380.1
     - 269.4
     - 110.7
     - 362.0
     - 78.5
   * - FAST
     - TT
     - 275.7
     - 293.9
     - 215.2
     - 78.6
     - 279.9
     - 53.3
   * - FAST
     - FF
     - 241.5
     - 256.7
     - 187.1
     - 69.6
     - 244.5
     - 47.6
   * - SLOW
     - SS
     - 353.7
     - 378.4
     - 267.1
     - 111.2
     - 360.3
     - 79.1
   * - SLOW
     - TT
     - 274.3
     - 292.4
     - 213.4
     - 79.0
     - 278.5
     - 53.9
   * - SLOW
     - FF
     - 240.3
     - 255.5
     - 185.4
     - 70.1
     - 243.3
     - 48.1

The latest sink is the extension tracker register
``u_core.u_extension_tracker.candidate_address_reg[30]`` at SS and TT and the walker pool register
``u_core.u_walker_pool.address_reg[106]`` at FF, in both modes, in the model as in the check. The
earliest is the counter register ``u_counters.counter_reg[0]`` at SS and TT and
``u_core.u_reorder.commit_select_reg[1]`` at FF. No clock gate is delayed by a buffer, since R26
took ``rsp_ready`` off the response buffer's gates and the second ECO round of run 27 put no delay
buffer ahead of any gate. The final ECO's flavor swaps do delay some branches on purpose: the
latest sink at SS sits behind a leaf ``BUFx5`` taken from SLVT to RVT and a local ``BUFx6f`` taken
to LVT, which add 16.6 ps at SS (363.5 ps before those swaps).

``make check-liberty-clock-arcs`` traces every clock tree arc of the nine models of run 27 to its
sink in the database, and all 150 arcs match the database within 0.1 ps. Only the rising
positive-unate arcs that reach a rising-edge register through the tree should be used for
balancing:

- the ``max_clock_tree_path`` of ``core_fast`` (FAST) or ``core_slow`` (SLOW) in the table
- both arcs of ``mem_clk`` (117.3 to 182.9 ps latest, 101.2 to 162.5 ps earliest, FF to SS) and
  of ``ring_clk`` (55.0 to 82.6 ps latest, 46.1 to 69.9 ps earliest)
- in SHIFT the ``max_clock_tree_path`` of ``scan_clk``, 624.5 ps at SS, 466.2 ps at TT and 384.6 ps
  at FF

The other arcs are not for balancing. The positive-unate ``min_clock_tree_path`` arcs of the
selected clock (30.9 to 68.5 ps rising in FAST and SLOW, 164.9 to 304.8 ps in SHIFT) and every arc
of the unselected core clock end at the clock switch's falling-edge flops next to the pin. The
negative-unate arcs through the switch's scan entry inverter (up to 365.6 ps, in SHIFT at SS) end at
its scan entry flop. The falling arcs of ``mem_clk``, ``ring_clk`` and ``scan_clk`` follow the
falling edge through the same tree. The remaining arcs of the selected core clock, of up to 685.4 ps
(FAST, SS), are data paths from the switch's enable flops, launched on the falling edge, through the
enable and output gates into the tree.

Sign-off of run 27 finds the core port registers within 20.2 ps of their mean arrival (FAST, SS,
at most 44.4 ps allowed) and a worst clock slew of 59.0 ps (at most 60 ps).

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers, so the insertion delay
is not in them. The outside share of the period is the top's. Every input has a minimum delay of
0, so hold at the inputs is the block's.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside share
     - FAST (ps)
     - SLOW (ps)
   * - commands ``deq_``
     - core
     - 45%
     - 400.0
     - 600.0
   * - notices ``ntc_``
     - core
     - 40%
     - 355.5
     - 533.3
   * - response ``rsp_``
     - core
     - 50%
     - 444.4
     - 666.7
   * - memory ``mrd_``, ``mrt_``
     - ``mem_clk``
     - 40%
     - 400.0
     - 400.0
   * - ring ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 50%
     - 5000
     - 5000

The resets are asynchronous and reach only the first flops of the reset synchronizers. Their paths
inside the block are held to one ``core_fast`` period (888.8 ps) for ``core_rst_n`` and
``ring_rst_n``, which also enter the clock switch, and to one ``mem_clk`` period for ``mem_rst_n``.
In FAST and SLOW, ``scan_in`` and ``scan_out`` carry no function and are only bounded at 5000 ps.
In SHIFT every data port and ``scan_enable`` gets 50% of ``scan_clk`` (5000 ps) outside.

The block is signed off with a ``BUFx4_ASAP7_75t_R`` driving each input, clocks included, and 4 fF
on each output. The SDC and Liberty views leave the driver out, because the top's own drivers take
its place. Input hold at FF has little margin without the driver. Timed without it, in an FF
session set up as the view sessions are, run 19's inputs met hold by at least 4.6 ps in FAST and
3.9 ps in SLOW, worst from ``deq_data[0]`` to ``u_core.u_command_intake.lookup_low_reg[8]``. That
session has not been repeated on runs 21 to 27. With the driver, sign-off of run 27 meets hold at
FF everywhere, and its closest path from an input holds by 10.5 ps in FAST and in SLOW, from
``ring_in_data[29]`` to ``u_ring_station.input_message_reg[29]``. The Liberty views carry the
hold requirement, so the top sees it when it times the block's inputs with them.

Clock switch
------------

A rate change is made from the ring while the block and its neighbors are idle, as the interface
specification describes (section Clock switch). For the top the sequence is:

1. Write ``PORT_HOLD`` (0x02) = 1 in the block and in each neighbor on its core ports. The
   neighbor that takes responses keeps taking them until the block reads closed.
2. Poll ``PORT_STATUS`` (0x03) until bit 0 (closed) reads 1.
3. Write ``CLOCK_SELECT`` (0x01) bit 0 with the new rate (0 FAST, 1 SLOW), and poll until bit 8
   (busy) is 0 and bit 4 shows the new rate.
4. Switch the neighbors.
5. Write ``PORT_HOLD`` = 0.

A ring reset during these steps sets ``PORT_HOLD`` to 0 and reopens the ports at once. From such a
reset, the top keeps the neighbors' command and notice sources idle until they run at the rate that
``CLOCK_SELECT`` bit 4 then reads.

The mux stops the old clock in its low phase and starts the new one after synchronization. A
switch takes at most three cycles of each clock (6.7 ns), and the tree sees no edge meanwhile. Walks,
reads and returns go on through it, and the ``mem_clk`` side does not stop. The switchover set on
run 27's netlist passes all 44 cases. Its zero-delay runs show no pulse shorter than 444 ps at the
mux output or at a register's clock pin, and in its runs with SDF delays every phase next to a
switch is an ordinary phase of one clock (Clock switchover, section Results).

The select returns to FAST only when ``core_rst_n`` and ``ring_rst_n`` are asserted together. A
reset of one domain alone keeps the running rate.

Resets
------

``core_rst_n``, ``mem_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
Each is synchronized inside on its own clock and then acts synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - needed inside (plan)
     - clears
   * - ``core_rst_n``
     - 100 ns
     - 70.6 ns
     - queues, cached words, walkers, tags, counters, responses not yet taken
   * - ``mem_rst_n``
     - 100 ns
     - 15.0 ns
     - the read and return crossings and the count of reads in flight
   * - ``ring_rst_n``
     - 100 ns
     - 70 ns
     - the ring registers, ``PORT_HOLD`` to 0
   * - all three together
     - 100 ns
     - 79 ns
     - all of the above, and the clock select back to FAST

The resets may be released in any order (the testbench's reset_all run releases them in random
orders), and each may rise once it has been held for 100 ns. A port can still transfer on the
third rising edge of its clock after its reset pin falls, and none transfers after it. It opens
within three cycles after the pin rises. No port accepts a transfer while the
logic behind it is in reset.

- ``mem_rst_n`` is shared with the memory controller, whose own reset must also end within 100 ns.
- After a core reset alone a read on offer at ``mrd`` stays on offer until the controller takes
  it. The block drops its return and those of the reads sent before the reset, and sends no other
  read until all have come back. The controller must keep answering them.
- The testbench runs each reset alone and all three together (``reset_core``, ``reset_mem``,
  ``reset_ring`` and ``reset_all``).

Memory controller
-----------------

The full contract is in the plan (section Memory interface contract). In short:

- The enqueue side writes a new word, its extension word and the predecessor's link to DRAM before
  it sends the notice, and a read that the block sends after accepting the notice sees them.
- Every read returns exactly once with its tag, in any order, unless ``mem_rst_n`` is asserted.
- On ``mem_rst_n`` the controller drops all reads it has accepted, returns none of them later,
  and finishes its reset within 100 ns. The block then sends the unanswered reads again.
- The sustained rate of one dequeue per two core cycles needs a round trip in the controller of at
  most 11 ``mem_clk`` cycles (12 core cycles in FAST) and one read accepted per ``mem_clk`` cycle.
  The sign-off bench of run 27 ran the workload at 11 cycles and measured 0.511 dequeues per cycle.

Power and IR drop
-----------------

Sign-off measured power in FAST only, at TT, with the activity of the testbench's workload run
(12.8 us of traffic at the plan's packet mix). SLOW and SHIFT have not been measured. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - part (run 27, FAST, TT, workload)
     - mW
   * - macros
     - 58.9
   * - clock network
     - 13.6
   * - registers
     - 8.2
   * - logic
     - 9.9
   * - total, leakage included (1.9)
     - 90.5

The macro share is what the kit's fakeram Liberty gives for the workload (about 3.2 mW for each
SRAM and 5.9 mW for each register file) with the specification's figure for each macro added, so
about 4.7 mW for each 256x128, 4.2 mW for each 256x64, 3.9 mW for the 256x32 and 6.4 mW for each
64x64 register file. It is three to thirteen times the specification's figures (1.5, 1.0, 0.7 and
0.5 mW), so it and the total are estimates. The plan carried 27.7 mW, with the macros at the specification's 12.7 mW.

The static drop inside the block may be at most 3% per rail (21 mV of 0.70 V), measured from its
M9 pins. Drops add through a hierarchy, so this is the block's share only, and the top must budget
its own drop down to our M9 pins within the chip's limit. Run 27 drops 1.91% on VDD (13.4 mV) and
1.74% on VSS (12.2 mV), both worst at the return FIFO's register file
``u_return_crossing.storage[1].u_regfile.u_macro`` (82.78, 16.08). Sign-off took the instance
powers of the workload above, so the macros drew their Liberty figures rather than the
specification's, and the drop is an estimate. The top should still plan on the full 3% share.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_mode``
     - static test mode. High, it gives ``scan_clk`` to every register and keeps both functional
       clocks out of the core tree.
   * - ``scan_enable``
     - shift enable and the test enable of each clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains
   * - ``scan_clk``
     - shift clock, 100 MHz

In functional use the top holds ``scan_mode`` and ``scan_enable`` low. ``scan_out`` then carries no
function, and bits 0 to 14 are held low. Each scan flop has only an inverted output, so each stage
of a chain inverts its data. Each chain stays within one clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - length (run 27)
   * - 0 to 12
     - core, stitched by location in stripes
     - 1,246 each, 1,247 in chains 0 and 3
   * - 13
     - ``mem_clk``
     - 250
   * - 14
     - ``ring_clk``
     - 122
   * - 15
     - the clock switch's falling-edge flops, from an entry flop to a lock-up latch
     - 28 and the latch

The longest chain loads in 12.47 us at 100 MHz. Our scan shift simulation shifted a pattern through
all 16 chains of run 27's netlist.

SHIFT is timed at 100 MHz with ``scan_mode`` at 1 and the SE pin of every scan flop at 1. It covers
the shift paths from ``scan_in`` through the chains to ``scan_out``, ``scan_enable`` into the clock
gates, and the reset inputs, which are bounded at 5000 ps. Paths into the D pins of scan flops are
not timed in SHIFT. Capture at ``scan_clk`` is therefore not a signed-off mode, and a capture test
at 100 MHz rests on the functional modes' timing only. Run 27 meets SHIFT hold at every corner. The
closest path is the chain link from ``u_core.u_line_cache.bank_address[2]_reg[3]`` to
``u_core.u_line_cache.bank_address[2]_reg[6]``, which holds by 3.0 ps at FF, and at SS the path
from ``mrt_valid`` to the enable of a clone of the return crossing's port clock gate holds by
3.2 ps. At FF the closest path from an input is from ``scan_in[14]`` to
``u_ring_station.input_message_reg[5]`` and holds by 4.8 ps, and output hold at ``scan_out[15]``
from the clock switch's scan exit latch by 50.1 ps.

Estimates
---------

The SRAM and register file macros have typical-only Liberty models. Our constraints derate their
delays by 10% each way at every corner, so the following are estimates:

- every setup and hold figure at SS and FF on a path through a macro, and the matching arcs of the
  Liberty views
- the macro power above, and with it the total
- the static drop, which takes the macros' Liberty power

Hand-off views
--------------

``make views`` writes the views from one routed database, ``6_final.odb`` and its GDS, into
``views/`` under the build folder. Each Liberty model is written in an OpenROAD session with one
corner loaded, because with several corners loaded the fast model gets the slow clock-to-output.
``make check-views`` compares the ports of every view and the outline with the database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
     - time (s)
   * - GDS
     - ``dqp_top.gds``
     - a copy of the final GDS, in which the SRAM macros are empty cells, since the kit has no
       layout for them
     - under 1 (run 13)
   * - LEF
     - ``dqp_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database. M1 to M8 are obstructed
       over the whole outline. M9 holds only the supply pins, so its obstruction is taken out.
     - 69 (with the netlist and SPEF)
   * - netlist
     - ``dqp_top.v``
     - ``write_verilog`` of the final database, without supply ports
     - (with the LEF)
   * - SPEF
     - ``dqp_top_SS.spef``, ``_TT``, ``_FF``
     - OpenRCX with the kit's extraction rules. These hold one model, so the three files carry the
       same parasitics, and the corners differ in the cells' Liberty alone.
     - (with the LEF)
   * - Liberty
     - ``dqp_top_MODE_CORNER.lib``, FAST, SLOW and SHIFT at SS, TT and FF
     - ``write_timing_model`` with the mode's constraints, propagated clocks and that corner's SPEF
     - 102 to 115 each
   * - SDC
     - ``dqp_top_MODE.sdc``, FAST, SLOW and SHIFT
     - ``write_sdc`` in the TT session of each mode: the constraints with the port budgets resolved to
       numbers, propagated clocks, and no driving cell
     - (with TT)
   * - switchover result
     - the log of the switchover simulation
     - ``make check-switchover`` on the final netlist
     -

The views of run 27's database took 6.8 minutes with three sessions at a time, each OpenROAD
session on 11 threads. ``make check-views`` passes on them. The Liberty models list ``VDD`` and
``VSS`` as inputs without timing, which a top netlist leaves unconnected. The SDC names the block's
internal pins (reference pins, case analysis and exceptions) by their flat names inside ``dqp_top``.

``make check-sdc-views`` reads each SDC view back onto run 27's database at TT, as a top would read
it, and compares it with a session that reads the project's constraints as the view sessions do.
Every view read without a warning, and the two sessions gave the same worst slack, to 0.001 ps, in
every mode:

.. list-table::
   :header-rows: 1

   * - mode (run 27, TT)
     - setup, project (ps)
     - setup, view (ps)
     - hold, project (ps)
     - hold, view (ps)
   * - FAST
     - 129.4
     - 129.4
     - 4.6
     - 4.6
   * - SLOW
     - 238.8
     - 238.8
     - 4.6
     - 4.6
   * - SHIFT
     - 2857.5
     - 2857.5
     - 4.6
     - 4.6

Setup TNS is 0 in both sessions of every mode. The LEF has not been placed and routed in a top,
and the Liberty models have not been compared with flat timing of a top.
