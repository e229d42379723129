Lionrock-DQP integration notes
==============================

Lionrock-DQP is handed to the chip top as one hard block, ``dqp_top``, with 12 SRAM macros inside.
Its core is planned at 231.66 x 154.44 um and its die at 238.14 x 158.76 um (3:2). These are
estimates until the outline is fixed at RTL freeze. Signals use M1 to M7 and the block's power mesh
uses M8 and M9, so the top routes nothing across the block. The supply pins are the M9 straps of
VDD and VSS, 1.6 um wide on a 21.6 um pitch per net.

The ports and the ring registers are specified in the interface specification (Lionrock-DQP
interface). Sizes and budgets are derived in the plan (Lionrock-DQP plan).

Pins and clocks
---------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - clock
   * - west
     - ``deq_``, ``ntc_`` at the middle of the edge, ``core_fast``, ``core_slow`` and
       ``core_rst_n`` at the south end
     - core
   * - east
     - ``rsp_``, toward the far neighbor
     - core
   * - south
     - ``mrd_``, ``mrt_``, ``mem_clk``, ``mem_rst_n``
     - ``mem_clk``
   * - north
     - ``ring_in_``, ``ring_out_``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_in``,
       ``scan_out``, ``scan_enable``, ``scan_mode``
     - ``ring_clk``, ``scan_clk``

``core_fast`` (1.125 GHz) and ``core_slow`` (0.75 GHz) come from the PLL cluster at the block's
southwest corner. The block's glitch-free mux selects one of them for the single core tree, and the
clock that reaches the core ports is the selected one. The unselected clock may stop, but both must
run from before a switch is requested until it has finished, and while all three resets are
asserted together, because the mux hands over on edges of both. The insertion
delay from the corner pins to each core register is at most 350 ps in both modes, with at most
80 ps of skew, to match the neighbors' trees.

``mem_clk`` (1.0 GHz) comes from the memory controller and ``ring_clk`` (100 MHz) from the register
ring. Both are asynchronous to the core and to each other. ``scan_clk`` (100 MHz) is used only with
``scan_mode`` high.

Clock switch
------------

A rate change is made from the ring while the block and its neighbors are idle, as the interface
specification describes (section Clock switch). For the top the sequence is:

1. Write ``PORT_HOLD`` = 1 in the block and in each neighbor on its core ports.
2. Poll ``PORT_STATUS`` until bit 0 (closed) reads 1.
3. Write ``CLOCK_SELECT`` bit 0 with the new rate, and poll until bit 8 (busy) is 0 and bit 4
   shows the new rate.
4. Switch the neighbors.
5. Write ``PORT_HOLD`` = 0.

The select returns to FAST only when ``core_rst_n`` and ``ring_rst_n`` are asserted together. A
reset of one domain alone keeps the running rate.

Resets
------

- ``core_rst_n``, ``mem_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
  Each is synchronized inside.
- Each must be held low for at least 100 ns.
- ``mem_rst_n`` is shared with the memory controller.
- No port accepts a transfer while the logic behind it is in reset. A port may still transfer in
  the first three cycles of its clock after its reset pin falls, and it opens within three cycles
  after the pin rises.
- After a core reset alone the block keeps ``mrd_valid`` low until the returns of all reads it
  sent before the reset have come back. The controller must keep answering them.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers. The outside share of
the period is the top's, as below. The figures in ps for each mode are in the plan (section Port
budgets).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside share
   * - commands ``deq_``
     - core
     - 45%
   * - notices ``ntc_``
     - core
     - 40%
   * - response ``rsp_``
     - core
     - 50%
   * - memory ``mrd_``, ``mrt_``
     - ``mem_clk``
     - 40%
   * - ring ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 50%
   * - every port in SHIFT
     - ``scan_clk``
     - 50%

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input, clocks included, and 4 fF on
each output.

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
  Only 8 cycles have been simulated.

Power
-----

The static drop inside the block is at most 3% per rail, measured from its M9 pins. The top's
drop down to those pins adds to it, so the top budgets it separately. The plan estimates the
block's power at 27.7 mW in FAST, 12.7 mW of it in the macros.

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
     - 16 chains. Chains 0 to 14 hold rising-edge flops, each chain within one clock domain.
       Chain 15 holds the clock switch's falling-edge flops between an entry flop and a lock-up
       latch, so that its ports change on the rising edge of ``scan_clk`` like the others.
   * - ``scan_clk``
     - shift clock, 100 MHz

In functional use the top holds ``scan_mode`` and ``scan_enable`` low. ``scan_out`` then carries no
function. Each scan flop has only an inverted output, so each stage of a chain inverts its data.

Hand-off views
--------------

The views are built from one routed database by make. The targets that write them are still to be
added, and until they are, no view below is produced.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block, with the SRAM macros as the kit's abstract cells
   * - LEF
     - the block's abstract, with its pins and obstructions on M1 to M9
   * - Liberty
     - timing models of the block for FAST and SLOW at the slow, typical and fast corners, each
       written in a session with one corner loaded
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - the extracted parasitics of the final netlist
   * - SDC
     - one file per mode, FAST, SLOW and SHIFT
   * - switchover result
     - the log of the switchover simulation on the netlist

The block is not signed off until one routed database passes sign-off in all three modes and the
switchover simulation passes. The hand-off states which database the views come from.
