Lionrock-DQP interface
======================

Lionrock-DQP keeps the next four list words of each of 256 egress queues on chip, so that the
scheduler can dequeue a packet every cycle, and walks the queues' linked lists in external DRAM
to refill them. This note states what is seen at the ports and in the ring registers, fully
enough to build a testbench from. The top module is ``dqp_top``.

Every interface is valid/ready. A transfer happens on a rising edge of the interface's clock
where valid and ready are both high. A source that raises valid keeps valid and data unchanged
until the transfer. Ready may rise and fall at any time. All resets are active low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_fast``
     - in
     - 1
     -
     - 1.125 GHz core clock, selected in mode FAST
   * - ``core_slow``
     - in
     - 1
     -
     - 0.75 GHz core clock, selected in mode SLOW
   * - ``mem_clk``
     - in
     - 1
     -
     - 1.0 GHz memory controller clock, asynchronous to the core
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz register ring clock, asynchronous to the core
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock, used only with ``scan_mode`` high
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - memory-side reset, shared with the memory controller
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring station reset
   * - ``deq_valid``, ``deq_ready``, ``deq_data``
     - in, out, in
     - 1, 1, 16
     - core
     - dequeue command
   * - ``ntc_valid``, ``ntc_ready``, ``ntc_data``
     - in, out, in
     - 1, 1, 48
     - core
     - list-append notice
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 256
     - core
     - response
   * - ``mrd_valid``, ``mrd_ready``, ``mrd_data``
     - out, in, out
     - 1, 1, 40
     - ``mem_clk``
     - memory read
   * - ``mrt_valid``, ``mrt_ready``, ``mrt_data``
     - in, out, in
     - 1, 1, 136
     - ``mem_clk``
     - memory return
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 48
     - ``ring_clk``
     - register ring from the previous station
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 48
     - ``ring_clk``
     - register ring to the next station
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - scan chains
   * - ``scan_enable``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: ``scan_clk`` drives every register

"Core" is the clock that the glitch-free clock mux selects: ``core_fast`` after reset, or
``core_slow`` after a switch to SLOW. The neighbors that drive the core ports run on the same
selected rate (see `Clock switch`_). In functional mode ``scan_mode`` and ``scan_enable`` are
low. ``scan_out`` then carries no function, and bits 0 to 14 are held low.

Field layouts
-------------

Bit 0 is the least significant. Fields marked reserved are ignored on input and driven to zero
on output.

Dequeue command (``deq_data``, 16 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - queue
     - queue number, 0 to 255
   * - 13:8
     - request id
     - returned unchanged in the response
   * - 15:14
     - opcode
     - 0 dequeue, 1 peek, 2 and 3 reserved (answered with status error)

List-append notice (``ntc_data``, 48 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - address
     - word address of the list word just appended
   * - 39:32
     - queue
     - queue number
   * - 47:40
     - reserved
     -

Response (``rsp_data``, 256 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:0
     - head word
     - the head list word as read from DRAM; zero unless the status is hit (see the note on
       the link below)
   * - 247:128
     - pointers
     - bits 119:0 of the head's extension word for a packet of three to seven cells, zero
       for a packet of one or two cells and unless the status is hit
   * - 253:248
     - request id
     - the command's request id
   * - 255:254
     - status
     - 0 hit, 1 not ready, 2 empty, 3 error

The link field of a hit response holds either the next list word's address or, where the word
was read while it was the queue's tail, the link that the word held in DRAM at that time. Every
other field of the head word is exactly the DRAM word.

Memory read (``mrd_data``, 40 bits): word address in bits 31:0, tag in bits 39:32.

Memory return (``mrt_data``, 136 bits): the 128-bit word in bits 127:0, the read's tag in bits
135:128.

List word (128 bits, in DRAM and in the response)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - descriptor
     - bits 2:0 hold the packet's cell count, 1 to 7; the other bits are carried unchanged
   * - 79:48
     - link
     - word address of the next list word of the queue; undefined in the tail word
   * - 103:80
     - cell pointer 0
     -
   * - 127:104
     - cell pointer 1
     -

A packet of three to seven cells has an extension word at its list word's address plus one
(modulo 2\ :sup:`32`). The extension word holds cell pointers 2 to 6 in bits 23:0, 47:24,
71:48, 95:72 and 119:96, of which the first (count - 2) are meaningful. Bits 127:120 are not
used. The block returns bits 119:0 as read and does not look inside them. A cell count of 0 is
treated as 1.

Ring message (``ring_in_data`` and ``ring_out_data``, 48 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - data
     - write data, or read data in a read response
   * - 39:32
     - register
     - register address
   * - 45:40
     - hops
     - number of stations still to pass
   * - 47:46
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write acknowledge

Dequeue and peek
----------------

Each queue holds its packets as a linked list of list words, one word for each packet, in the
order of their notices. Every accepted command gets exactly one response, and responses leave in
command order. Statuses:

- **hit**: the queue's head word and, for a packet of three to seven cells, its extension word
  are cached. The response carries them. A dequeue removes the head packet and the next packet
  becomes the head; a peek leaves the queue unchanged.
- **not ready**: the queue holds at least one packet, but its head word or the head's extension
  is not cached yet. Nothing changes. The block fetches it without a further command.
- **empty**: the queue holds no packet. Nothing changes.
- **error**: a reserved opcode. Nothing changes.

A queue's packets are those whose notices have been accepted and that no hit dequeue has
removed, counted at the command's acceptance edge:

- A notice accepted at an earlier edge than the command counts.
- A notice accepted at the same edge as a dequeue or peek of the same queue may count or not. The
  command then answers empty or not ready.
- Every dequeue accepted earlier has taken effect. Two dequeues of one queue in consecutive
  cycles see each other, so two cached packets give two hits in a row with consecutive heads.

The block answers not ready only while a word is genuinely missing. A queue can rest at three
cached words while more wait in DRAM. A walker is bound to it again once two slots are free.

Once notices stop, every queue with packets answers hit within 2,600 core cycles of the last
notice or of its own last hit dequeue, whichever is later, with the controller of `Memory
interface`_. A single queue that is refilled alone answers hit within 200 core cycles of its
notice. A list word or extension that has come back on ``mrt`` is cached within 400 core cycles,
with the controller of `Memory interface`_ and each bank free in at least one cycle of every two.
The first two bounds assume that dequeues leave each bank free in at least one cycle of every
two. A dequeue or peek to one bank in every cycle holds back every retire into that bank, and
refill then waits for as long as that flood lasts. After a memory reset the bounds count from the
end of the replay, which sends again each read whose return the core has not taken.

Response timing. The response of a command accepted at edge *n* is offered (``rsp_valid``
high) from edge *n* + 6 when ``rsp_ready`` has been high, and at the latest seven cycles after
*n* for a hit of a cached head. While ``rsp_ready`` is low, responses wait in a buffer of eight
entries. ``deq_ready`` falls only when that buffer could not take every command in flight, so
with ``rsp_ready`` held high ``deq_ready`` stays high and a dequeue can be accepted in every
cycle. No response is ever dropped. The block owes at most nine responses (eight in the buffer
and one on offer) before ``deq_ready`` falls.

Notices
-------

Before a notice for word *W* of queue *q* is sent, the enqueue side has written *W* and, for a
packet of three or more cells, its extension word to DRAM, and has written *W*'s address into
the link of the queue's previous tail word. The tail word's link is undefined until then.
A queue may hold at most 4,095 packets that are not yet cached; the sender keeps to that
bound. ``ntc_ready`` is low only during a reset, while the ports are held for a clock switch,
and while the intake holds an earlier notice that it has not placed.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two dequeues of one queue in consecutive cycles
     - the second sees the first's update (one-cycle queue table loop)
   * - a dequeue and a retire of the same queue in one cycle
     - the dequeue sees the fill count before the retire, so it may answer not ready; the word
       retires and serves the next dequeue
   * - a notice arriving while its queue is being bound to a walker or walked
     - the notice is counted at once and forwarded to the walker that owns the queue; the word is
       fetched in list order
   * - a list read of a queue granted in the cycle after its notice was accepted
     - the read takes the word counted before the notice, and the notice's word follows it in list
       order; if the read took the last counted word, the notice's word goes to the walker that
       owns the queue
   * - a dequeue while the head's extension read is in flight
     - not ready; the head stays until its extension is cached
   * - a retire and a dequeue on the same bank in one cycle
     - the dequeue reads the bank; the retire tries the bank again in the next cycle, writing a
       copy into the reorder buffer, and is served from the buffer only if it loses again
   * - a clock-select write while traffic runs
     - the select is stored; the switch waits until the ports are held and closed
   * - a reserved opcode
     - status error, request id returned, no state changes
   * - a dequeue or peek of an empty queue
     - status empty, no state changes
   * - a word fetched by a notice's address behind a cached word that was read while it was
       the tail
     - the cached word's link is rewritten with the new word's address before the new word
       counts as cached, so the next extension read uses the right address
   * - more new multi-cell heads than extension reads in flight
     - each queue keeps a pending bit and its old head slot until its extension read issues; no
       head is lost
   * - a memory reset with returns held in the reorder buffer
     - only reads whose return has not reached the core are sent again

Memory interface
----------------

Reads leave on ``mrd`` with a tag of 8 bits, and every read returns once on ``mrt`` with its
tag, in any order, unless ``mem_rst_n`` is asserted. The controller shares ``mem_rst_n`` and
drops every read in flight when it is asserted. The block then sends again, with the same tags,
every read whose return the core has not taken from the return crossing. List words and extension words
are read alike.

The sustained figure holds for a controller that accepts one read per ``mem_clk`` cycle and
answers within 11 ``mem_clk`` cycles (11 ns), and a packet mix with at most 50% of packets
of three to seven cells, over at least 32 queues. The testbench workload runs at exactly these
bounds (64 queues) and measures 0.511 dequeues per cycle. A controller one cycle slower gives
0.498. A mix of 78% multi-cell packets, which would fill the memory port exactly, gives 0.45 to
0.48 at any walker count, so the mix bound is set by the walkers' round trip and not by the port.

Clock switch
------------

The switch is driven from the ring in three steps, so that no transfer happens while the block
and its neighbors run on different clocks:

1. Write ``PORT_HOLD`` = 1. The block lowers ``deq_ready`` and ``ntc_ready``, finishes the
   commands in flight and the response on offer, and then keeps ``rsp_valid`` low. Responses
   still queued wait. ``PORT_STATUS.closed`` reads 1 once no transfer can happen.
2. Write ``CLOCK_SELECT``. The mux switches once the ports are closed. ``CLOCK_SELECT`` reads
   back the mux's own select and a busy bit.
3. After the neighbors have switched, write ``PORT_HOLD`` = 0 to release the ports.

Walks, reads and returns go on through the switch. The mux stops the old clock in its low phase
and starts the new one after synchronization, so no pulse at its output is shorter than half a
``core_fast`` period. The switchover simulation measures that on the zero-delay netlist at the
mux output and at a register clock pin, with 1 ps resolution: every high and low phase must last
at least 444 ps, and a pulse of zero width counts as 0 ps.

Ring registers
--------------

A station takes a request whose hops field is zero and passes any other request on with hops
less one. It answers a read with a read response and a write with a write acknowledge, both with
the request's register, and passes responses and acknowledges on unchanged. A read response
carries the value read and a write acknowledge the data written, both with hops 0. Messages pass in
order, each with one ``ring_clk`` cycle or more of delay. A read of an unused address returns
zero, and a write to it or to a read-only register changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x44515001
     - block identification
   * - 0x01
     - ``CLOCK_SELECT``
     - RW
     - see below
     - bit 0 requested rate (0 FAST, 1 SLOW); bit 4 the mux's select (RO); bit 8 switch busy (RO):
       1 from a write of a new rate until the mux runs on it, including while the switch waits for
       the ports to close
   * - 0x02
     - ``PORT_HOLD``
     - RW
     - 0
     - bit 0 hold the core ports
   * - 0x03
     - ``PORT_STATUS``
     - RO
     -
     - bit 0 closed; bit 1 core in reset; bit 2 memory side in reset; bit 3 replay in progress
   * - 0x10 to 0x17
     - counters
     - RO
     - 0
     - dequeue commands, hits, not ready, empty, error, notices, reads sent, returns taken;
       32 bits each, wrapping, cleared by the core reset

Bits not listed read 0, and writes to them have no effect.

The core side of the counter handshake takes a counter's value at a core edge *c* that follows
the ring request through a two-flop synchronizer and has no fixed relation to the traffic. The
value includes every dequeue command and notice accepted up to edge *c* - 3, the status of every
command accepted up to edge *c* - 4, and every read and return that passed the core side of its
crossing up to edge *c* - 3. A counter read during traffic can therefore trail the ports by a few
cycles. One taken after four idle core cycles is exact, where idle means no transfer on ``deq_``
or ``ntc_`` and no read or return passing the core side of its crossing. A counter read during a
core reset is answered, with 0 once the reset has cleared the counters.

After a ring reset alone, the requested rate takes the mux's current select, so no switch
follows. The mux's select returns to FAST only when ``core_rst_n`` and ``ring_rst_n`` are
asserted together.

Resets
------

Each reset is synchronized inside and then acts synchronously. Each must be held low for at
least 100 ns, which covers ten ``ring_clk`` cycles and the synchronizers and handshakes of
every crossing that it clears. A port can still transfer on the third rising edge of its clock
after its reset pin falls, and none transfers after it. A port may open from the first edge after
the pin rises. A port accepts no transfer while the logic behind it is in reset:
``deq_ready`` and ``ntc_ready`` are low and ``rsp_valid`` is low during a core reset,
``mrd_valid`` and ``mrt_ready`` are low during a memory reset, and ``ring_in_ready`` and
``ring_out_valid`` are low during a ring reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Every queue becomes empty, and cached words, walkers, tags, counters and responses not yet
       taken are lost. Reads not yet sent are dropped, except a read already on offer at ``mrd``,
       which stays on offer until the controller takes it, as the valid/ready rule requires. The
       memory side drops the returns of every read sent before the reset and of that read, and
       sends no other read until all of them have come back. The clock select and the ring
       registers stay.
   * - ``mem_rst_n``
     - The read and return crossings and the count of reads in flight are cleared. The core keeps
       its state and sends again every read whose return it has not taken.
   * - ``ring_rst_n``
     - The ring registers return to their reset values, ``PORT_HOLD`` to 0. Messages inside the
       station are lost. The clock select and the counters, which the core reset clears, stay.

All three together also return the clock mux to FAST.
