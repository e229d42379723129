Lionrock-DQP plan
=================

Lionrock-DQP is the egress dequeue prefetcher of one slice of the router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip banks, so that the scheduler can dequeue
a packet every cycle in a burst, and it walks the queues' linked lists in external DRAM to refill
those banks behind the scheduler. The block is one flat level (``dqp``, top module ``dqp_top``) in
ASAP7, with 12 SRAM macros and about 100,000 cells (the first estimate was about 50,000; see
`Planned size after the first synthesis`_). It runs at 1.125 GHz in mode FAST or at
0.75 GHz in mode SLOW on the same layout. SHIFT is the scan mode.

What is seen at the ports and in the ring registers is stated in the interface specification
(Lionrock-DQP interface) and is not repeated here. Figures marked as estimates come from the cell
counts below and the kit's Liberty tables, and they are replaced as the runs measure them (see
`Estimates and measurements`_).

The throughput targets are one dequeue per cycle in bursts and one per two cycles sustained. A
cached dequeue must answer within 7 cycles, and back-to-back dequeues of one queue must see each
other through a one-cycle queue-state loop.

Units
-----

Everything in the core clock domain sits in ``dqp_core``. The periphery around it holds the
crossings, the ring station, the counters, the clock switch and the reset synchronizers. The cell
and flop counts are estimates for ``WALKERS`` = 16. The first synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - clock
     - macros
     - cells (est.)
     - flops (est.)
   * - command intake and queue table
     - ``deq`` port register, per-queue state in flops, the one-cycle update loop
     - core
     -
     - 15,000
     - 7,400
   * - response unit
     - bank mux, merge, response buffer of eight entries, ``rsp`` port register
     - core
     -
     - 5,000
     - 2,800
   * - extension tracker
     - extension reads of new multi-cell heads, 16 in flight
     - core
     -
     - 1,200
     - 450
   * - line cache
     - bank and pointer store ports, input registers
     - core
     - 4 x 256x128, 2 x 256x64
     - 2,000
     - 700
   * - notice intake
     - ``ntc`` port register, DRAM word counts, forwarding to the owning walker
     - core
     - 256x64 queue state
     - 1,000
     - 150
   * - refill scheduler
     - round robin over 256 queues, binding to free walkers
     - core
     -
     - 2,000
     - 300
   * - walkers (16)
     - follow one queue's links, one list read in flight each
     - core
     -
     - 16,000
     - 960
   * - read issue and tag allocator
     - arbitration, find-first over 256 free tags, tag table, replay
     - core
     - 256x32 tag table
     - 3,000
     - 600
   * - read crossing
     - asynchronous FIFO in flops, ``mrd`` port register, count of reads in flight, drop after a
       core reset
     - core, mem_clk
     -
     - 1,300
     - 450
   * - return crossing
     - ``mrt`` port register, asynchronous FIFO
     - mem_clk, core
     - 3 x 64x64 two-clock
     - 1,000
     - 320
   * - reorder buffer and retire
     - list-order retire into the banks, holding by tag what cannot retire at once
     - core
     - 256x128
     - 4,000
     - 600
   * - ring station and counters
     - register ring, configuration and status, counters in the core domain
     - ring_clk, core
     -
     - 4,000
     - 550
   * - clock switch, resets, test muxes
     - glitch-free mux, reset synchronizers, scan clock muxes
     - all
     -
     - 300
     - 20
   * - total
     -
     -
     - 12 macros
     - 55,800
     - 15,300

The extension tracker is sized for 16 reads in flight (see `Extensions`_). ``WALKERS`` stays at
16. Twelve walkers would save about 4,000 cells but would leave almost no margin at the testbench's
memory latency (see `Walker round trip`_), so the first synthesis changes the count only if the
total is far from 50,000 cells.

Planned size after the first synthesis
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first estimate of about 50,000 cells was made before the queue table was designed. The design synthesizes to 101,381 cells at ``WALKERS`` = 16 (the frozen netlist), twice
that estimate. The excess is the queue table, about 57,000 cells: 256 entries of 27 state bits,
read ports of 38 bits over 256 entries and about 140 cells of update logic in each entry, which is
how the one-cycle fill-count loop meets 1.125 GHz (design review, finding R20). Twelve walkers miss
the sustained rate (0.465 dequeues per cycle), so ``WALKERS`` cannot close the gap.

We therefore plan on 100,000 synthesized cells. This is the ``cells`` value of the locked limits,
and sign-off's size check bounds the layout from it, so the project's own physical script no longer
counts cells against a ceiling and only reports the count. Moving the update logic out of the
entries would recover area and power, and is left for after the first release. Hold buffers are a
symptom of clock skew and are recorded for every run, not bounded.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - organization
   * - ``fakeram_256x128``
     - 4
     - line cache banks B0 to B3
     - slot *s* of queue *q* lies in bank (*s* + *q*) mod 4 at address *q*
   * - ``fakeram_256x64``
     - 2
     - pointer store P0 and P1
     - the head packet's extension word of each queue, bits 63:0 in P0 and 119:64 in P1, address
       *q*
   * - ``fakeram_256x64``
     - 1
     - queue state QS
     - the 32-bit fetch address of each queue whose DRAM part is not empty, address *q*
   * - ``fakeram7_256x32``
     - 1
     - tag table
     - the word address of each outstanding read, address = tag
   * - ``fakeram_256x128``
     - 1
     - reorder buffer
     - returned list words that cannot retire at once, address = tag
   * - ``fakeregfile_64x64``
     - 3
     - return FIFO
     - 64 entries of 192 bits, 136 used (word and tag), written on ``mem_clk``, read on the core
       clock

The macros sit behind wrappers (``dqp_sram_256x128``, ``dqp_sram_256x64``, ``dqp_sram_256x32``,
``dqp_regfile_64x64``). All are single port except the register files, and none has a write mask,
so a partial update costs a read and a write. A read gives its data one cycle later and the output
is undefined in any other cycle, so each read is captured in a register at once, after at most one
2:1 mux. The macros are not cleared by any reset. All queues start empty after a core reset, and no
entry is read again before it has been written.

The kit's fakeram models OR written data into the array and its fakeregfile model has the wrong
ports. All simulations use our models of the four types instead (overwrite on write, unknown
output in a cycle without a read, old data on a read during a write).

Dequeue pipeline
----------------

A command accepted at edge *n* is held in the D0 register from that edge, and stage D\ *k*
registers its result at edge *n* + *k*. The response is offered from edge *n* + 6, one cycle inside
the limit of seven. The pipeline never waits for memory. A queue whose head word or head extension
is missing answers not ready at the same latency.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - place on the floorplan
   * - D0
     - ``deq`` port register
     - west edge, beside the ``deq_`` pins
   * - D1
     - queue table read and write-back, status, fill count and head slot update, bank
       (*s* + *q*) mod 4, pointer store read for a head with an extension. The line cache
       registers the dequeue's bank, queue and pointer read as they are, the retire write, the
       side reads and the extension tracker's pointer write already resolved against each other,
       and the retire write's refusal (``write_refused``), which the retire stage uses early in
       the next cycle. The table reads the refusal as one bit: each group of 16 entries compares
       its bank use with the retire write's bank, which is known early.
     - queue table cluster, west-center
   * - D2
     - the line cache decodes each macro's address, chip enable and write enable from those
       registers (a 2:1 address mux and up to three gates), and they travel to the macros, which
       sample them at edge *n* + 2. The side-read grants and ``pointer_write_done`` are decoded
       from the same registers and go back to the reorder buffer and the extension tracker in
       this cycle. Synthesis timing without wires leaves 537 ps or more before the macro pins.
     - repeated wires from the cluster north to the bank channels (about 80 to 140 um) and
       north-east to the pointer store channel (about 220 um)
   * - D3
     - SRAM read, first 2:1 of the bank mux into the D3 register, pointer store output registered
     - the two bank channels, and the pointer store channel
   * - D4
     - second 2:1 of the bank mux, zeroing of word and pointers unless hit, merge with request
       id and status
     - between bank B3 and the pointer store
   * - D5
     - travel east, write into the response buffer or pass it
     - response unit, east
   * - D6
     - ``rsp`` port register
     - east edge, beside the ``rsp_`` pins

The 256-bit response only ever travels east. At the slow corner D3 has 889 - 27 = 862 ps after the
setup uncertainty. The macro's clock-to-output is 218 ps in its typical-only view, 240 ps with the
10% derate, which leaves about 600 ps for the 2:1 mux, the wire within the channel and the
register's setup.

The queue table is the only loop. D1 reads the entry of the command's queue and writes it back at
the same edge, so the next command, one cycle behind, reads the updated entry. The table is kept in
one compact cluster because this loop is a 256-way read, an update and a 256-way write enable in a
single cycle.

The response buffer holds eight responses while ``rsp_ready`` is low. ``deq_ready`` is registered
and falls early enough that the buffer can take all commands already accepted.

``rsp_ready`` arrives late in the cycle from the port's budget, so it must not reach the buffer
entries' clock gates. Every valid D5 response is therefore written into the entry under the write
pointer, which is always free, and the pointer advances only when the response stays in the
buffer because the port register could not take it. The port register's data select is the
registered buffer count (nonzero picks the oldest entry, zero picks D5). ``rsp_ready`` then
reaches only the two pointers, the count, the outstanding count, ``rsp_valid`` and the port
register's own clock gates. The port register still loads on the raw ``rsp_ready`` (when it is
empty or its offer is taken, and never while the ports are held for a clock switch), so the
handshake, the six-cycle answer and the credit of nine responses (eight entries and the port
register) are unchanged. During a hold the port register takes nothing, so every D5 response
advances the write pointer and waits in the buffer. A response that passes straight to the port register also writes its
entry, which costs one entry write for each such response.

Refill
------

Each notice adds one to its queue's count of words in DRAM, a 12-bit count in the queue table's
flops. The queue state macro is touched only at the start and end of a walk.

A notice is placed in two cycles. In N1 the intake registers the queue's one-hot select and reads
its count and room, and in N2 it places the notice and writes the count. Bypasses cover a notice
still in N2, a read whose count is not yet written, a list read of the same queue granted in N1,
and a dequeue's empty status. A list read is held while a notice of its queue is in N2. The read
candidate also takes two stages: C1 reads the queue table and C2 requests from registers.

- A queue needs words when 4 less its fill count, its words in flight and its reserved slot is at
  least 2, and its DRAM count is not zero. The refill scheduler moves a pointer round robin over
  all 256 queues and stops at a queue that needs words until a walker is free to bind it, so a
  queue that needs words is bound within one turn of the pointer.
- A notice for a queue whose DRAM part was empty binds a walker directly with the notice's
  address. The notice intake writes that address to the queue state only when no walker is free.
  Otherwise the walker reads its first fetch address from the queue state.
- Binding waits while a queue-state write of the same queue is in progress.
- A walker has one list read in flight. Each read takes one from the DRAM count.
- On the return, the walker takes the word's link as its next fetch address, unless the word was
  the last one counted when its read was issued. That link may be older than the next notice, so
  the next address then comes with the next notice, which the notice intake forwards to the walker
  that owns the queue.
- The selects that serve walkers which come back (queue-state fetch and write-back, the read
  candidate, the reorder buffer's read-back) and the tracker's link and ready selects start after
  the one they served last, so no waiter can be passed more than once by each other. The searches
  for a free walker, entry or tag stay fixed, since they choose among resources, and the return
  searches match a single tag (design review, finding R37).
- A walker unbinds once the queue needs no more words or its DRAM count is zero, and only after its
  last read has returned and retired. It writes the fetch address back to the queue state when it
  unbinds with words left in DRAM.

A word read while it was the queue's tail holds whatever link it had in DRAM at that time. When the
next word, fetched by its notice's address, retires behind it while it is still cached, the retire
first rewrites the cached predecessor's link with the new word's address (one bank read and one
bank write of the predecessor's slot, with one cycle to check that the write landed, and a
retry in each cycle while the bank is taken). Only then does the new word count in the fill count. A bit
per queue marks that the last cached word was read as the tail. Without the rewrite the next
extension read would use the stale link (design review, finding R12).

Walker round trip
^^^^^^^^^^^^^^^^^

Each walker gives one list word per round trip *R*. The sustained rate needs 0.5 words per core
cycle, so *R* must stay within 2 x ``WALKERS`` core cycles, 32 at 16 walkers. The pipeline and
crossing part is counted below in FAST, with half a cycle of phase for each synchronizer on average.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
     - ``mem_clk`` cycles
   * - read issue picks the walker's request and allocates a tag (found a cycle ahead), ``rd``
       register
     - 1
     -
   * - ``rd`` transfer into the read FIFO
     - 1
     -
   * - write pointer through the two-stage synchronizer, phase included
     -
     - 2.5
   * - FIFO read into the ``mrd`` port register
     -
     - 1
   * - controller, from the ``mrd`` transfer to the ``mrt`` transfer
     -
     - *L*
   * - ``mrt`` port register into the return FIFO
     -
     - 1
   * - write pointer through the two-stage synchronizer, phase included
     - 2.5
     -
   * - register file read, ``rt`` output register
     - 2
     -
   * - tag compare against the walkers, link captured as the next fetch address
     - 1
     -
   * - binding (scheduler pick and queue-state read, 3 cycles for about two words)
     - 1.5
     -
   * - sum without the controller
     - 9
     - 4.5 (5.1 core cycles)

The block's share is 14.1 core cycles, which we budget as 15. That leaves 32 - 15 = 17 core
cycles for the controller, 15.1 ns or 15 ``mem_clk`` cycles in FAST. In SLOW the same steps take
12.4 core cycles of 1.333 ns, and the controller's share grows to about 26 ns.

The testbench controller answers in 8 ``mem_clk`` cycles (9 core cycles in FAST), which gives
*R* = 23.1 core cycles. Sixteen walkers then deliver 0.69 words per cycle against the 0.5 needed.
Twelve would deliver 0.52, which is why we keep 16.

The workload run measured more. The crossings take about 11 ns together (``rd`` to ``mrd`` about
5 ns, ``mrt`` to ``rt`` about 5.7 ns), and since the core was pipelined for its clock the read
candidate takes two stages (C1 and C2) and a notice two cycles. With the testbench controller *R*
is about 28 core cycles, so the block's share is about 19 core cycles instead of 15. That leaves
the controller 13 core cycles at 16 walkers, and the memory contract in the interface
specification was tightened from 15 ns to 11 ns to match (design review, finding R22). The
workload run now takes its figure at that bound. At RTL 2992184 and 843018c it gives 0.511
dequeues per cycle with 16 walkers at 11 ``mem_clk`` cycles, against 0.554 at 8 cycles, and one
cycle more (12) gives 0.498 (RTL 2992184). The RTL of 92f0520, which commits a cycle later and
offers the walker ahead of its commit, gives 0.511 at 11 cycles (0.577 with 24 walkers). Built with other walker counts, the same run gives 0.466 with 14, 0.556 with 18 and
0.581 with 20, and the figure stops rising at about 20 (0.588 with 24).

One queue gets one word per round trip, and a queue that is dequeued every *2Q* cycles in a round
robin over *Q* queues needs *2Q* >= *R*. Sixteen queues would just keep up at *R* = 32. The
sustained figure is stated for at least 32 queues, so that the four cached words of each queue
absorb the wait for a walker.

Extensions
----------

A cached slot carries a has-extension bit, set for a word whose cell count is 3 to 7 (a count of 0
counts as 1). The extension word lies at the list word's address plus one. A dequeue answers hit
only when the head and, if it has one, its extension are cached.

- When a multi-cell word becomes the head by retiring into an empty cache, the walker's read
  address plus one goes to the extension tracker through a handoff queue of eight slots. A push
  comes with the commit, two cycles after the word's attempt, so three pushes can be on their way
  when the retire stage checks for space, and it waits while fewer than three slots are free.
  Retires may wait, dequeues never do.
- When a multi-cell word becomes the head by a dequeue, its address is the dequeued word's link
  (rewritten if it was stale, see `Refill`_). The queue table sets the queue's pending bit and keeps
  the old head's slot reserved, so that refill cannot overwrite it. The tracker takes the link
  from the dequeue's D3 read when it has a free entry. Otherwise it reads the reserved slot
  from the bank in a free cycle later. The slot is released when the extension read issues.
- The tracker scans the pending bits round robin from the last queue it took, as the refill
  scheduler does, so a queue's new head has at most 255 others ahead of it. A scan from queue 0
  lets a high queue's head wait for as long as lower queues are dequeued, because every hit makes
  a new head pending (design review, finding R36).
- List reads issue ahead of extension reads, because a walker's round trip sets the sustained
  rate. An extension read that has lost four arbitrations goes first, so it cannot starve.
- An extension return is written into the pointer store, where a dequeue read has priority, and
  the queue's extension state becomes cached. Its tag is freed at that write.
- A dequeue of a queue whose head extension is pending or in flight answers not ready.

An extension read occupies a tracker entry for a round trip without the binding, 12.6 core cycles
plus the controller's. With a share *m* of multi-cell packets at one dequeue per two cycles, the
tracker needs 0.5 x *m* x *R* entries. At the memory contract's bound (*m* = 78%, 17 controller
cycles, *R* = 29.6) that is 11.5, and at the testbench workload (*m* = 50%, *R* = 21.6) it is 5.4.
A burst of new multi-cell heads needs at least 8 besides the pending bits (design review, finding
R13). We size the tracker at 16 entries.

Tags, retire and replay
-----------------------

- There are 256 tags. The allocator finds the first free one in the 256-bit free map a cycle ahead,
  so that a read can issue in every cycle.
- The tag table is written at issue with the read's word address. Whether a tag belongs to a list
  read or an extension read follows from whether a walker or the tracker holds it.
- A return is steered by comparing its tag with the tags held by the walkers and the tracker. The
  tag table is not read on the return path.
- A returned bit per tag is set when the return is taken on the core side of the return crossing
  and cleared at allocation.
- A list word retires into its bank slot in list order. When its bank is busy with a dequeue
  read, it tries again in the next cycle from the registers that already hold it, and that retry
  also writes a copy of the word into the reorder buffer at its tag. The copy is used only when
  the retry loses the bank too, or when an older word of the same queue has not retired. Words in
  the buffer are read back ahead of new returns as soon as both have cleared, round robin over the
  walkers from the last one read back. Its tag is freed when it retires, so an unused copy is never
  read.
- A retire's bank refusal is registered in the line cache next to the bank registers, and the
  retire stage reads it in the next cycle. A retry that loses twice marks its walker one cycle
  later than the conflict, so its read-back from the buffer starts a cycle later. This keeps the
  256:1 head lookup of D1 out of the retire logic's cycle (run 12).
- The commit comes one cycle after the refusal. The line cache decides it from its D2 registers
  (the write's bank, the dequeue's bank use and the commit request), and a commit stage in the
  reorder unit holds the word's queue, walker, tag and address for it. The queue table, the
  walkers, the tag allocator and the tracker's handoff queue all take the commit in that cycle,
  so the dequeue's 256:1 read never reaches the commit's wide fan-out in its own cycle (run 46).
- A walker whose word has tried its bank is offered to the read candidate in the next cycle,
  ahead of its commit. C1 reads the queue's room in the commit's cycle, while the table still
  counts the word in flight, which gives the same room. C1 drops the walker when the commit does
  not come, and the walker then waits in its returned state for the retry or the buffer. The
  walker's round trip therefore keeps its length.
- The queue table's retire read (tail slot and link-rewrite bit) is addressed by a register of
  its own. A cycle ahead it takes the queue of the word that enters the retire stage next, the
  reorder buffer's second read stage before R1, so the 256:1 read starts beside the table and
  not at the select in the reorder unit (run 30: 13 wire buffers between them). No cycle is added.
- While no read is out, a memory reset has nothing to replay, and the replay scan is skipped. It
  otherwise ends after the last tag that is out.
- While the memory side is in reset the core sends nothing on ``rd``. When the reset ends, the core
  first sends again each tag that is allocated and whose returned bit is clear, with that
  tag and the address from the tag table, and then resumes new reads. Returns already taken stay
  where they are (design review, finding R16).

SRAM port budget
----------------

The table counts macro accesses per dequeue, with *m* the share of packets of three to seven cells.
A burst is one dequeue per cycle to cached heads of consecutive queues with refills running. The
sustained case is one dequeue per two cycles.

.. list-table::
   :header-rows: 1

   * - macro
     - accesses
     - burst, share of the port
     - sustained, share of the port
   * - each bank
     - 1 dequeue read, 1 refill write, spread over 4 banks
     - 25% reads for consecutive queues (a run of heads in one bank can take it to 100%, and
       refill writes then wait in the reorder buffer)
     - 25%
   * - pointer store pair
     - 1 read per multi-cell hit, 1 write per extension return
     - *m* x 100% reads, writes wait for free cycles
     - *m* x 100%, at most 78%
   * - queue state
     - at most 1 per word fetched (walk start, walk end, or a notice write)
     - at most 89% (one word per ``mem_clk`` cycle)
     - at most 50%
   * - tag table
     - 1 write per read issued
     - at most 89%
     - 0.5 x (1 + *m*), at most 89%
   * - reorder buffer
     - 1 write per return that loses its bank once, 1 read per return that loses it twice
     - about 45% (a return meets a dequeue in its bank one cycle in four)
     - about 12% (one cycle in eight)
   * - return FIFO
     - 1 write on ``mem_clk``, 1 read on the core clock, per return
     - two-port, one return per ``mem_clk`` cycle
     - two-port

The memory ports carry one read per ``mem_clk`` cycle, 0.889 per core cycle in FAST. Sustained
reads are 0.5 x (1 + *m*) per core cycle, so *m* may be at most 78% in FAST. In SLOW the ports have
room for any mix.

Memory interface contract
-------------------------

The block relies on the following from the memory controller and the enqueue side. The port-level
rules are in the interface specification (sections Notices and Memory interface).

- The enqueue side writes the new word, its extension word and the predecessor's link to DRAM
  before it sends the notice. A read that the block sends after it has accepted the notice must
  return data that includes those writes. A walker reads a word only when the word's notice has
  been counted, so each link it follows was written before its read.
- Every read returns exactly once with its tag, in any order, unless ``mem_rst_n`` is asserted.
- ``mem_rst_n`` is shared with the controller. The controller drops all reads that it has
  accepted and not returned, sends no return for any of them after the reset, and finishes its
  reset within the minimum reset length of 100 ns.
- After a core reset alone the controller keeps answering the reads in flight. The block drops
  those returns.
- The sustained figure of one dequeue per two cycles holds for a controller round trip of at most
  11 ``mem_clk`` cycles (11 ns) from the ``mrd`` transfer to the ``mrt`` transfer, a controller
  that accepts one read per ``mem_clk`` cycle, at most 50% of packets of three to seven cells
  (78% would fill the memory port, but the walkers' round trip limits the rate first), and at
  least 32 backlogged queues. The testbench workload uses 11 ``mem_clk`` cycles, 50%
  multi-cell packets and 64 queues.

Refill time
^^^^^^^^^^^

Once notices stop, a queue with packets waits at most one turn of the scheduler's pointer for a
walker. Each of the 255 queues ahead can keep a walker for up to four round trips and 3 cycles of
binding, and 16 walkers serve them in 16 turns. The queue's head and extension then take two
more round trips, and the extension reads of up to 255 other new heads can be ahead of it in the
tracker. At the testbench's latency this gives 16 x (4 x 23.1 + 3) + 16 x 21.6 + 2 x 23.1 =
1,920 core cycles, and at the contract's bound 16 x (4 x 31.1 + 3) + 16 x 29.6 + 2 x 31.1 = 2,570.
The bound is 2,600 core cycles in FAST after the last notice or the queue's own last hit dequeue,
whichever is later. Both the scheduler's pointer and the tracker's pending scan are round robin,
so no queue is passed twice in either. A queue among a few that need words is served within about
2\ *R* plus the binding.

A word that has come back is cached within 400 core cycles. It crosses the return FIFO and R1 in
about 4 cycles and either retires at once or waits in the reorder buffer, which holds at most one
word per walker and is read back round robin ahead of new returns. So at most ``WALKERS`` - 1 = 23
words go first. Each holds the read-back for at most 13 cycles: three for the read and its two
stages, and up to ten in the retire stage for a link rewrite (predecessor read, its data, write
and check, one refused try each, since a bank is free in one cycle of every two) and the word's
own write with one retry. A retry therefore never loses twice, and no word goes back into the
buffer. A new head with an extension may also wait for space in the tracker's handoff queue, at
most one extension round trip (31 cycles at the contract's bound), and the commit takes one
cycle after the last try. This gives 4 + 24 x 13 + 31 + 1 = 348 core cycles. An extension return waits at most for the two words ahead of it in the tracker's
writer, each written in the next free cycle of the pointer store, whose two macros count as
banks here.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - drives
   * - ``core_fast``
     - west edge at the southwest corner
     - 888.8 ps
     - the core tree through the clock switch, in FAST
   * - ``core_slow``
     - west edge at the southwest corner
     - 1333.3 ps
     - the core tree through the clock switch, in SLOW
   * - ``mem_clk``
     - south, beside the ``mrd_`` and ``mrt_`` pins
     - 1000 ps
     - the ``mem_clk`` halves of both crossings and the write side of the return FIFO
   * - ``ring_clk``
     - north
     - 10 ns
     - the ring station
   * - ``scan_clk``
     - north
     - 10 ns
     - every register in SHIFT

The glitch-free mux sits at the southwest corner, next to the clock pins, and its output gate
drives the one core tree. A trunk on M6 and M7 with a double-spacing rule runs from the corner to
the die center, and a balanced tree spreads from there. Clock gates (``ICGx1`` behind
``dqp_clock_gate``) form the last level of the tree, so that gating adds no level. The macros'
clock pins are balanced with the register leaves and do not get a separate tree. ``mem_clk``
and ``ring_clk`` each pass a test mux and drive small local trees near their pins.

Insertion delay from the corner pin to each core sink must be at most 350 ps, and skew at most
80 ps, in FAST and in SLOW at all corners. The slow corner binds. Everything below the output
gate is shared by both modes, so the modes differ only by the gate's two input arcs, a few ps. The
budget below uses SLVT clock cells and the slow-corner Liberty tables (estimate). It is the
first budget of this plan, kept for the record. The flow builds the tree of `Four-way core tree`_,
whose budget replaces it.

.. list-table::
   :header-rows: 1

   * - segment
     - build
     - SS (ps, est.)
   * - corner pin to output gate
     - a few um, the gate placed at the corner
     - 5
   * - output gate
     - ``AO222x2``, about 6 fF of load
     - 45
   * - trunk to the die center
     - about 190 um on M6 and M7, two ``BUFx12f`` each driving about 95 um
     - 60
   * - tree
     - four levels of ``BUFx12f`` and ``BUFx8`` from the die center
     - 130
   * - leaf
     - clock gate, or a buffer, driving at most about 16 flops (12 fF)
     - 60
   * - sum
     -
     - 300
   * - with the 5% late derate
     -
     - 315

The 35 ps left under the cap is the margin for the placement's detours. All cells on this path are
SLVT. The output gate and the clock gates are instantiated by their RVT names inside the switch and
the wrapper (``AO222x2_ASAP7_75t_R``, ``ICGx1_ASAP7_75t_R``), and the flow swaps them for the SLVT
cells of the same footprint. Left at RVT, the output gate would take about 67 ps and a clock gate
at 12 fF about 98 ps, and the sum would reach 360 ps, 378 ps with derate. A clock gate that drives
more than about 16 flops gets a buffer level below it and one level less above it, so that all
paths keep the same depth.

.. list-table::
   :header-rows: 1

   * - skew contribution
     - budget (ps)
   * - leaf loads, clock gates against buffers, 8 to 16 flops each
     - 25
   * - branch balance after the tree build, far banks and the east response unit against the
       west cluster
     - 25
   * - 5% derate, early against late, on the part below the die center (about 190 ps)
     - 20
   * - reserve
     - 10
   * - limit
     - 80

The port registers of each interface are kept within 30 ps of the mean clock arrival, the sign-off
limit on port-register skew in ASAP7.

Core tree as built
^^^^^^^^^^^^^^^^^^

This is the binary tree that the flow built from run 14 to run 19. It is kept with its budget
and measurements for the record, and the flow no longer builds it (see `Four-way core tree`_).

The core tree starts at the ``core_fast`` and ``core_slow`` pins at the southwest corner. Each pin
has its own SLVT port buffer, which drives the switch's output gate (``AO222x2``, SLVT). From the
gate a trunk of ``BUFx16f`` buffers runs about 210 um to the middle of the sinks' box, where an
H-tree of six levels splits the box in x and then in y down to 64 taps. Each tap drives local
buffers, each local buffer drives up to 12 leaves within 20 um, and each leaf drives up to 16
registers within 24 um. A leaf is a clock gate (``ICGx4``, SLVT) or, for ungated registers, a
``BUFx5`` leaf buffer, which is within 2 ps of the gate at leaf loads of 4 to 14 fF. Every core SRAM
clock pin has a leaf of its own (``BUFx6f``, sized for the 25 fF pin). So every register and SRAM
is the same number of levels below the trunk, gated or not.

The budget below is computed from the SS Liberty tables of the planned cells at the planned loads.
Wires use the M5 values that the flow sets for clock nets before the tree (19.3 ohm/um and
0.172 fF/um), with the Elmore delay to the farthest load. The trunk and the first three H-tree
levels carry a double-width, double-spacing rule on M6 and M7, which this estimate does not credit.

.. list-table:: Core tree budget at SS (estimate)
   :header-rows: 1

   * - level
     - cell
     - load (fF)
     - cell (ps)
     - wire (ps)
     - sum (ps)
   * - port buffer
     - ``BUFx6f``
     - 2.8
     - 15.8
     - 0.1
     - 15.9
   * - output gate
     - ``AO222x2``
     - 2.7
     - 26.9
     - 0.1
     - 42.9
   * - trunk, two segments of 105 um
     - ``BUFx16f``
     - 20.4
     - 24.6, 29.2
     - 23.0, 23.0
     - 142.7
   * - H-tree levels 1 to 3 (65, 44, 33 um)
     - ``BUFx16f``
     - 27.0 to 16.0
     - 31.4, 27.1, 23.9
     - 11.4, 6.2, 4.0
     - 246.7
   * - H-tree levels 4 to 6 (22, 16, 11 um), the last one driving the taps
     - ``BUFx16f``
     - 12.2 to 8.5
     - 21.8, 20.2, 19.2
     - 2.3, 1.5, 0.9
     - 312.6
   * - tap to local buffers (about 3 within 60 um of wire)
     - ``BUFx16f``
     - 17.3
     - 21.8
     - 2.5
     - 336.9
   * - local buffer (12 leaves, 40 um of wire)
     - ``BUFx16f``
     - 33.3
     - 28.4
     - 4.5
     - 369.8
   * - leaf (16 flops, 30 um of wire)
     - ``ICGx4`` or ``BUFx5``
     - 12.5
     - 33.2
     - 1.5
     - 404.5

With the 5% late derate the sum is 425 ps at SS, against the limit of 350 ps. The same tree sums to
341 ps at TT and 293 ps at FF with derate. We note these points:

- The budget of the review (315 ps) assumed two trunk segments of about 30 ps each and four
  distribution levels. On the M5 estimate a 105 um segment costs about 52 ps, half of it in the
  wire, and 16,183 sinks need ten buffer levels between the output gate and the registers at the
  fanouts that keep clock-pin slew under 60 ps at TT.
- ``BUFx16f`` is faster than ``BUFx24`` at every load below about 60 fF (at 20 fF, 26.9 against
  30.5 ps at SS), so the tree uses it throughout.
- The late derate alone adds 0.1 times the insertion to the skew, 42 ps at 420 ps. The spread of
  the built tree must therefore stay under about 38 ps at SS for the skew limit of 80 ps.
- On a routed trunk of M7 at double width (about 6.3 ohm/um) the trunk and the first three H-tree
  levels would save about 44 ps, which still leaves about 380 ps at SS with derate.

Measured levels of the built tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Attempt 3 of run 14 (``flow/clock_levels.tcl`` on its tree database, placement parasitics, FAST,
SS) is set beside the budget level by level. A level's delay is the late arrival at its output
less that at the level above, so it holds the wire into the level and the cell. The budget column
carries the 5% late derate, as the arrivals do.

.. list-table:: Budget and built tree at SS, worst path
   :header-rows: 1

   * - level
     - budget (ps)
     - built (ps)
     - built, latest (ps)
   * - port buffer and output gate
     - 45.0
     - 49.8
     - 49.8
   * - trunk buffer at the gate
     - 25.9
     - 23.3
     - 73.1
   * - trunk buffer after 105 um
     - 54.8
     - 49.4
     - 122.5
   * - H-tree root, after 105 um
     - 57.1
     - 51.8
     - 174.3
   * - H-tree levels 2 and 3
     - 40.4, 31.6
     - 37.7, 31.0
     - 243.1
   * - H-tree levels 4 to 6
     - 27.1, 23.6, 21.7
     - 27.1, 26.3, 31.7
     - 328.2
   * - taps
     - 23.8
     - 30.8
     - 359.0
   * - local buffers
     - 32.4
     - 33.5
     - 392.5
   * - leaves and register pins
     - 41.2
     - 29.6
     - 422.1
   * - sum
     - 424.7
     - 422.1
     -

These arrivals credit the trunk and the first three H-tree levels with M6 wires, because the
estimate takes the first layer of a net's non-default rule, which had M6 and M7 entries only. With
the rule on every layer, as the flow now writes it, the same tree reads 489 ps at SS on the
platform's clock wire estimate (51 ohm/um) and 419 ps with the clock wires at M5. The built tree
follows the budget within a few ps at each level. Its lower H-tree levels and taps
are slower than budgeted because the balance pass gives early taps slower masters, and its leaves
are faster because most leaf nets are shorter than the 30 um of the budget.

SLVT is limited to 32% of cells. The clock tree and gates use about 1,500 SLVT cells (3%, estimate),
which leaves 29% for the paths that need it (the queue table loop, the find-first, the reads after
the SRAMs).

Four-way core tree
^^^^^^^^^^^^^^^^^^

The flow builds this tree from now on. The port buffers, the output gate, the trunk, the local
buffers and the leaves stay as in the binary tree above. The six binary H-tree levels are replaced
by three levels in which every buffer drives an H of wire to four children at the centers of the
quarters of its box. Level 1 has 4 buffers at (+-W/4, +-H/4) from the trunk's end, level 2 has 16
and level 3 holds the 64 taps, where W x H is the leaves' box. The trunk and the H-tree nets are
routed on M6 (horizontal bars) and M7 (vertical bars) at the minimum width of 32 nm with double
spacing.

The delays below are computed, not measured. Run 21 measured the built tree at 363.3 ps of
insertion and 94.0 ps of skew at SS with the derate (346.0 and 62.5 ps without it), and within
both limits at TT and FF (``runs/21_release.rst``). We make these assumptions:

- The leaves' box is taken as 250 x 165 um inside the 262.44 x 174.96 um core. The H driven by the
  trunk's end then has 290 um of wire, level 1 drives 145 um and level 2 drives 72.5 um. The trunk
  is 210 um in two segments of 105 um (a buffer every 110 um), 60% on M6 and 40% on M7.
- Cell delays and output slews come from the SS NLDM tables of the SLVT cells, rising edge, at the
  input slew propagated from the level above and at the whole net capacitance (wire and pins). The
  clock ports are ideal. A leaf drives 16 registers (``SDFHx1``, 0.46 fF clock pin) on 20 um of M2
  and M3.
- Wires use the platform's values at minimum width: M6 at 11.86 ohm/um and 0.176 fF/um, M7 at
  12.53 ohm/um and 0.147 fF/um, M5 for the tap and local nets. Wire delay is the Elmore delay to the
  farthest pin. The slew there is the driver's slew combined in quadrature with ln 9 times that
  delay.
- A level's delay holds the wire into it and its cell, as in the measured tables above. The
  measured column gives the old tree's late arrivals at SS in FAST for the levels that the new
  tree keeps (run 14 on placement parasitics, and run 19 extracted, on the launch clock of its
  worst setup path).

.. list-table:: Four-way core tree at SS (estimate)
   :header-rows: 1

   * - level
     - cell
     - load (fF)
     - input slew (ps)
     - delay (ps)
     - with derate (ps)
     - cumulative with derate (ps)
     - old tree, measured (ps)
   * - port buffer
     - ``BUFx6f``
     - 2.3
     - 0
     - 11.9
     - 12.5
     - 12.5
     -
   * - output gate
     - ``AO222x2``
     - 4.1
     - 8.9
     - 32.1
     - 33.7
     - 46.2
     - 49.8 with the port buffer (run 14)
   * - trunk buffer at the gate
     - ``BUFx16f``
     - 19.6
     - 28.2
     - 26.1
     - 27.4
     - 73.6
     - 23.3 (run 14)
   * - trunk buffer after 105 um
     - ``BUFx16f``
     - 19.6
     - 37.5
     - 41.0
     - 43.0
     - 116.6
     - 49.4 (run 14)
   * - trunk's end at the center, H of 290 um
     - ``BUFx16f``
     - 55.6
     - 37.8
     - 52.1
     - 54.7
     - 171.3
     -
   * - level 1, 4 buffers, H of 145 um
     - ``BUFx16f``
     - 32.5
     - 63.8
     - 53.2
     - 55.9
     - 227.2
     -
   * - level 2, 16 buffers, H of 72.5 um
     - ``BUFx16f``
     - 20.9
     - 34.9
     - 33.0
     - 34.6
     - 261.8
     -
   * - level 3, 64 taps, 3 local buffers on 60 um
     - ``BUFx16f``
     - 17.3
     - 23.2
     - 26.0
     - 27.3
     - 289.1
     -
   * - local buffer, 12 leaves on 40 um
     - ``BUFx16f``
     - 33.3
     - 19.9
     - 30.0
     - 31.5
     - 320.5
     - 29.2 (run 19)
   * - leaf, 16 registers on 20 um
     - ``ICGx4``
     - 10.8
     - 31.7
     - 34.8
     - 36.5
     - 357.1
     - 32.2 (run 19)
   * - register clock pin
     - ``SDFHx1``
     - 0.46
     - 32.9
     - 1.2
     - 1.3
     - 358.3
     - 1.1 (run 19)
   * - sum
     -
     -
     -
     - 341.3
     - 358.3
     -
     -

The tree comes to 341 ps at SS, 358 ps with the 5% late derate, which is 8 ps over the 350 ps cap.
The first H-tree level dominates. The trunk's end drives 290 um of wire and four buffers (56 fF),
which takes 38 ps in the cell and 19 ps in the wire, and the 64 ps slew that it leaves at level 1
also slows that level. The same cells and wires give 274 ps at TT (288 ps with derate) and 238 ps
at FF (250 ps) from the TT and FF tables. Run 19's measured ratios of TT and FF to SS insertion
(387.1/490.6 and 332.2/490.6) would give 283 and 243 ps with derate.

The estimate errs high in two places. It loads each driver with the whole net, while the timer
sees a smaller effective load behind the resistance of the long H nets. And the platform's
capacitance assumes neighbors at minimum spacing, which the rule doubles. The budget holds only
while the trunk and the H-tree stay on M6 and M7. The binary tree was budgeted at 425 ps and read
490.6 ps on the extracted parasitics of run 19.

A wider wire and a single trunk segment were estimated the same way. At 160 nm the resistance
falls to a fifth. The capacitance is taken as a plate share of 20% of the minimum-width value,
which grows with the width, and a fringe and coupling share of 80%, which is kept, so it rises to
1.8 times (M6 2.37 ohm/um and 0.317 fF/um, M7 2.51 ohm/um and 0.265 fF/um). A plate on each side
at about 60 nm with a relative permittivity near 3 gives about 16% at 32 nm, so 20% is on the safe
side.

.. list-table:: Four-way tree by trunk and wire width (estimate, ps)
   :header-rows: 1

   * - trunk, M6 and M7 width
     - SS
     - SS with derate
     - TT with derate
     - FF with derate
   * - two segments of 105 um, 32 nm (built)
     - 341.3
     - 358.3
     - 287.8
     - 250.3
   * - one segment of 210 um, 32 nm
     - 348.6
     - 366.0
     - 298.4
     - 262.5
   * - two segments of 105 um, 160 nm
     - 334.2
     - 350.9
     - 267.4
     - 222.4
   * - one segment of 210 um, 160 nm
     - 324.8
     - 341.0
     - 262.1
     - 219.3

At minimum width two trunk segments are about 7 ps faster than one. At 160 nm one segment is about
9 ps faster than two, because the wide trunk's wire delay is small and the middle buffer costs more
than it saves. That variant is the only one under the cap at SS with derate, by 9 ps. It cannot be
built in this kit: the extraction rules give a 160 nm wire on M6 and M7 the resistance of a 32 nm
one, and the LEF has no via for it (``runs/29_wide_wire.rst``). The 160 nm rows are kept for the
record only.

The skew limit of 80 ps is read as the latest late arrival less the earliest early arrival, with the
5% derate on both sides. One path read late and early already differs by 1.05 *D* - 0.95 *D* =
0.10 *D*, and the shared trunk and upper levels get no credit for it, so the derate alone takes
about 0.1 times the insertion, 34 ps at 341 ps. That leaves 46 ps for the spread of the tree itself.

.. list-table::
   :header-rows: 1

   * - skew contribution
     - budget (ps)
   * - 5% derate, late against early, on the whole insertion
     - 34
   * - leaf loads, 4 to 16 registers on an ``ICGx4`` (22.1 to 31.2 ps at SS)
     - 9
   * - local buffer loads after the balance pass (its 6 ps tolerance)
     - 6
   * - H-tree branches and taps, routed wire against the ideal H (run 19 measured about 20 ps
       between two first-level branches of the binary tree)
     - 20
   * - reserve
     - 11
   * - limit
     - 80

Tree targets in nominal terms
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The check reads the latest sink with the late derate and the earliest with the early one. With
*I* the nominal latest arrival and *S* the nominal spread at SS, it reads 1.05 *I* for insertion
and 1.05 *I* - 0.95 (*I* - *S*) = 0.1 *I* + 0.95 *S* for skew. The tree therefore passes at SS
when *I* is at most 333 ps and *S* at most (80 - 33.3) / 0.95 = 49 ps. Both modes share the tree
below the output gate. On run 27's block before its final ECO, SLOW read 361.7 ps and 94.6 ps where
FAST read 363.5 ps and 94.1 ps, so SLOW's latest sink is earlier and its earliest earlier still.
FAST therefore sets the insertion target and SLOW the spread, which is 48 ps. These targets hold
no margin (349.7 ps and 79.4 ps with the derate), while two clean builds of one commit have read
the tree 1.6 ps apart (runs 25 and 27) and the estimates read it up to 15 ps off. We aim at 325 ps
and 45 ps and report against 333 ps and 48 ps.

Run 27 read *I* = 346.1 ps and *S* = 62.6 ps before its final ECO (363.5 and 94.1 ps with the
derate), so the tree must lose 13 ps of insertion and 15 ps of spread. A 160 nm trunk does not
help, because the extraction rules have one width for M6 and M7 and the kit has no via for it
(``runs/29_wide_wire.rst``). The table gives, for each level, the latest arrival at the outputs of
its buffers on run 27's extracted tree without the derate, and the arrival that the measured
changes give. The second driver for the trunk's end and for each first-level H-tree buffer took
10 ps off the whole tree at the tree stage (``runs/33_tree_stage.rst``). The tap limit of six local
buffers has no measured gain yet: on the tree-stage estimate it changed nothing, and in run 27 the
latest sink sat behind a tap with 16 local buffers whose net added 18 ps of wire (17.5 ps nominal)
before its local buffer. So 3 ps of the insertion target, and all of the reserve, are not yet
covered by a measured change.

.. list-table:: Core tree levels at SS, nominal latest arrival (ps)
   :header-rows: 1

   * - level (outputs)
     - run 27
     - with the measured changes
     - target
   * - output gate
     - 46.7
     - 46.7
     -
   * - trunk, three ``BUFx16f`` from the gate to the core's center (211 um)
     - 143.8
     - 143.8
     -
   * - H-tree levels 1 and 2 (``clock_htree_0_*`` and ``clock_htree_1_*``)
     - 234.1
     - 224.1
     -
   * - taps (``clock_htree_2_*``, ``clock_tap_*``)
     - 267.9
     - 257.9
     -
   * - local buffers
     - 314.1
     - 304.1
     -
   * - leaves
     - 344.4
     - 334.4
     -
   * - register and macro clock pins
     - 346.1
     - 336.1
     - 333 (aim 325)

Run 27's spread at each level's outputs, from late arrivals only, was 17.0 ps at the taps,
38.6 ps at the local buffers and 49.0 ps at the leaves (nominal). The sink spread *S* compares the
latest late arrival with the earliest early one, which also differ by the cells' early and late
slew tables, and it read 62.6 ps. The spread target must come from the balance and from the
levels whose loads vary most: the local buffers (1 to 12 leaves) and the leaves (1 to 16
registers). The skew budget above was written for the estimate of the four-way tree and is
replaced by these targets. The final ECO may not spend the tree: its skew step keeps a clock
buffer swap only if the derated figures stay within both limits in FAST and in SLOW at SS, TT and
FF (``flow/eco_final.tcl``).

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so the insertion delay is not in
them. The outside share is the specification's. The inside figure is the period less the outside
share and the setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - share
     - FAST outside (ps)
     - FAST inside (ps)
     - SLOW outside (ps)
     - SLOW inside (ps)
   * - commands ``deq_``
     - core
     - 45%
     - 400.0
     - 462.1
     - 600.0
     - 693.3
   * - notices ``ntc_``
     - core
     - 40%
     - 355.5
     - 506.6
     - 533.3
     - 760.0
   * - response ``rsp_``
     - core
     - 50%
     - 444.4
     - 417.7
     - 666.7
     - 626.7
   * - memory ``mrd_``, ``mrt_``
     - ``mem_clk``
     - 40%
     - 400.0
     - 570.0
     - 400.0
     - 570.0
   * - ring ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 50%
     - 5000
     - 4700
     - 5000
     - 4700

In SHIFT each port has 50% of ``scan_clk``, 5000 ps outside and 4700 ps inside. The same shares
hold for inputs and outputs.

Each data port is registered next to its pins. An output path is then the register's
clock-to-output (about 112 ps for ``SDFHx1`` at SS), a buffer into the 4 fF load and the wire to the
pin, about 180 ps with the 30 ps register offset (estimate). The tightest inside budget, the
response at 417.7 ps in FAST, keeps more than 200 ps. Input hold is checked against a minimum
outside delay of 0, so each input needs the hold time, 8 ps of uncertainty and the register's
offset in delay cells, which the flow's hold repair adds.

Floorplan
---------

Outline
^^^^^^^

Utilization counts cells, tap cells and macros over the core area. We fix it at 53% with a 3:2
outline. The cell area below is an estimate from the unit table, with scan flops at the area of
``SDFHx1`` and an assumed mean of 0.075 um\ :sup:`2` for the other cells. The first synthesis
replaces it, and the outline is fixed at RTL freeze from the measured area.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 5
     - 7,022.4
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 2,106.7
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351.1
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - 702.2
   * - scan flops (est.)
     - 0.3645 each
     - 15,300
     - 5,576.9
   * - other cells (est.)
     - 0.075 each
     - 40,500
     - 3,037.5
   * - tap cells (est.)
     - 0.029 each
     - 6,300
     - 183.5
   * - total
     -
     -
     - 18,980.3

The core needs 18,980.3 / 0.53 = 35,812 um\ :sup:`2`. At 3:2 the height is
sqrt(35,812 / 1.5) = 154.5 um and the width 231.8 um. On the row and site grid (0.27 um and
0.054 um) this becomes 572 rows by 4,290 sites, a core of 231.66 x 154.44 um with 53.05%
utilization. The die adds 3.24 um east and west and 2.16 um north and south for the pins, which
keeps it at 3:2 (238.14 x 158.76 um).

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 2992184. The routed runs showed one change that the RTL needed, the
retire's bank-conflict decision moved out of the D1 lookup's cycle, and no other. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test.

The frozen netlist measures 12,870.4 um\ :sup:`2` of cells, 1,205.8 um\ :sup:`2` more once every
flop is a scan flop, and 10,182.5 um\ :sup:`2` of macros, 24,258.7 um\ :sup:`2` in all. At 53%
and 3:2 on the row and site grid this gives a core of 262.44 x 174.96 um (648 rows by 4,860
sites, 52.8%) and a die of 268.92 x 179.28 um, which the flow now uses as a fixed outline. The
estimate above was 9% smaller in width, because the design has about twice the planned cells
(design review, finding R20).

Release 1.0
^^^^^^^^^^^

Release 1.0 is flow commit 5d07b34 with the RTL of 843018c, built by ``make signoff`` as run 19.
The command ran at c7c585f up to the second routed ECO round and was restarted at 5d07b34 from
that round's extraction. Between the two commits the earlier stages' inputs differ only in a new
parameter of the swap script whose default keeps the first swap stage as it was. The database,
hand-off views and switchover result come from that run. It is not signed off. Sign-off is open
on FAST setup at SS (-28.9 ps on 146 endpoints), and the core clock tree misses its insertion and
skew limits at SS and TT (490.6 ps and 152.9 ps at SS). Each miss is listed with its figure, cause
and the attempts made on it in the pending list of the sign-off configuration.

Release 1.1
^^^^^^^^^^^

Release 1.1 is commit a789f27 (flow of ff8de55, RTL 2b34a87), built by one ``make signoff`` in a
fresh clone as run 27, started once and run to its end without a restart. The database, hand-off
views and switchover result come from that run. Sign-off passes in FAST, SLOW and SHIFT on that
one routed database (``SIGNOFF PASS dqp``), and the switchover set passes all 44 cases on its
netlist. The core clock tree misses its insertion and skew limits at SS (380.1 ps and 110.7 ps in
FAST) and meets them at TT and FF; the miss is listed with its figures, cause and the attempts made
on it in the pending list of the sign-off configuration.

Release 1.2
^^^^^^^^^^^

Release 1.2 is commit 0792258 with the RTL of 92f0520 (design review R35 to R38), built as run
49. That build is not one ``make signoff`` from a clean start: run 46 started clean at 92f0520, was
stopped at global route and in the final ECO, and was continued each time from its kept stage
outputs (runs 46 and 48); the touch-up round (one repeater on the one long wire of the failing
paths, then detailed routing of the changed nets alone) was added at 0792258 and run on that
block (run 49). The database, hand-off views and switchover result come from run 49. Sign-off
passes in FAST, SLOW and SHIFT on that one routed database (``SIGNOFF PASS dqp``), the switchover
set passes all 44 cases on its netlist, and the core clock tree meets its limits at SS, TT and FF
(346.5 ps and 78.3 ps in FAST at SS). The margins are small: 1.3 ps of FAST setup at SS, 1.7 ps
of tree skew and 0.6 ps of slew at FF.

Macro placement
^^^^^^^^^^^^^^^

Macros are placed R0 or MY only. In R0 all pins are on the left edge, on M4, and in MY on the
right, so each macro's pins face a channel. Macros sit flush with the north or south core edge.
A column may hold a north and a south macro only if their heights leave a channel of at least
20 um. The tallest stack, the pointer store over the reorder buffer, is 42 + 84 = 126 um and
leaves 154.44 - 126 = 28.4 um.

The positions below are planned on the estimated outline, in core coordinates from the southwest
corner. The flow computes them from the measured outline by the same rules (order, edges, channel
widths and offsets as fractions of the width).

.. list-table::
   :header-rows: 1

   * - macro
     - orient.
     - edge
     - x (um)
     - reason
   * - B0
     - MY
     - north
     - 30.1 to 46.8
     - first bank pair, pins east into a 20 um channel with B1
   * - B1
     - R0
     - north
     - 66.8 to 83.6
     - pins west into the same channel
   * - B2
     - MY
     - north
     - 87.6 to 104.3
     - second pair, backs of B1 and B2 4 um apart (two halos)
   * - B3
     - R0
     - north
     - 124.3 to 141.0
     - pins west into a 20 um channel with B2
   * - P0
     - MY
     - north
     - 155.1 to 171.8
     - pointer store pair next to the response unit, 20 um channel
   * - P1
     - R0
     - north
     - 191.8 to 208.5
     - 23 um (10% of the width) left east for the response unit
   * - reorder buffer
     - R0
     - south
     - 155.1 to 171.8
     - under P0, pins west toward retire, between returns and the banks
   * - QS
     - R0
     - south
     - 14.0 to 30.7
     - beside the clock switch, pins west toward the notice intake
   * - return FIFO F0
     - MY
     - south
     - 50.0 to 58.4
     - behind the ``mrt_`` pins, 10 um channel with F1
   * - return FIFO F1
     - R0
     - south
     - 68.4 to 76.7
     -
   * - return FIFO F2
     - MY
     - south
     - 80.7 to 89.1
     - pins east toward the return path
   * - tag table
     - MY
     - north
     - 155.6 to 164.0 on the measured core
     - between B3 and P0, pins east into a 20 um channel with the back of P0 (on the estimated
       outline it would overlap B3, so it needs the measured width)

The first 2:1 of the bank mux and the D3 registers sit in the bank channels, and the write data and
address registers of the refill path sit there too. The channels get a partial placement blockage
(40% density), so that they keep room for those cells without filling up at their mouths. Each
macro has a 2 um halo. The queue table cluster lies west-center, under and west of B0, between the
``deq_`` pins and the banks. Walkers, the refill scheduler, read issue and the tracker lie in the
center between the return FIFOs and the banks.

The tag table first stood on the south edge east of F2. There it walled off the return data's way
east along the south edge, and global routing overflowed by about 3,700 on the gcells over it,
because M6 is the only horizontal layer that crosses a macro (run 11). It is written at issue and
read only by the replay after a memory reset, so its distance from read issue costs no cycle on
the dequeue or return path. Retire lies south-east around the reorder buffer. The
response unit takes the strip east of P1 and the room under the pointer store.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - layers
   * - west
     - ``deq_`` (18) and ``ntc_`` (50) at the middle of the edge, ``core_fast``, ``core_slow``,
       ``core_rst_n`` at the south end
     - 71
     - M4, M6
   * - east
     - ``rsp_`` (258)
     - 258
     - M4, M6
   * - south
     - ``mrd_`` (42), ``mrt_`` (138), ``mem_clk``, ``mem_rst_n``
     - 182
     - M5, M7
   * - north
     - ``ring_in_`` (50), ``ring_out_`` (50), ``ring_clk``, ``ring_rst_n``, ``scan_clk``,
       ``scan_in`` (16), ``scan_out`` (16), ``scan_enable``, ``scan_mode``
     - 137
     - M5, M7

The east edge carries the most, 258 pins on two layers over 154 um, about 1.2 um apart on each
layer. Macros block M1 to M4 only, so the south pins reach their logic over the FIFOs on M5 to M7.

Routing layers
^^^^^^^^^^^^^^

Signals use M1 to M7 and clocks M4 to M7. Power uses M8 and M9 above them, with rails and straps
below (see `Power grid and IR drop`_).

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch per net (um)
   * - M1, M2
     - follow-pin rails on every row
     - 0.018, 0.54
   * - M5 (vertical)
     - straps, joined to the macros' M4 supply pins by macro grids
     - 0.12, 5.4
   * - M6 (horizontal)
     - straps
     - 0.288, 5.4
   * - M7 (vertical)
     - straps that join M6 to M8, each under the M9 strap of its net, about 5% of the M7 tracks
     - 0.544, 21.6
   * - M5 and M7 over the return FIFO regfiles
     - a macro grid of their own: M5 straps over the regfiles' M4 rails, M7 straps from M8
       down to the core M6 straps
     - 0.12, 2.112 (M5); 0.544, 4.18 (M7)
   * - M8 (horizontal)
     - mesh
     - 1.6, 21.6
   * - M9 (vertical)
     - mesh, the block's VDD and VSS pins
     - 1.6, 21.6

Via cut pitches between M6 and M7 and between M8 and M9 are set to meet the kit's via spacing
rules. The flow sets a resistance for M8 and M9 for its drop analysis, since the platform
leaves them without one.

The static drop may be at most 3% per rail, 21 mV of the 0.70 V supply, for VDD drop and VSS rise
alike. It is measured from the block's M9 pins. The chip top's drop down to those pins is the top's
share and adds to ours.

.. list-table::
   :header-rows: 1

   * - power
     - basis
     - mW (est.)
   * - macros
     - 5 x 1.5 + 3 x 1.0 + 1 x 0.7 + 3 x 0.5, the specification's figures
     - 12.7
   * - register clock pins
     - about 5,500 of 15,300 flops clocked each cycle after gating, 0.84 fJ each at TT
     - 5.2
   * - clock tree
     - about 3.5 pF switched per cycle
     - 1.9
   * - logic
     - 40,500 cells, 10% toggling, 0.8 fJ each
     - 3.6
   * - leakage at TT
     -
     - 0.5
   * - cells in all
     - the four rows above, carried as 15 mW for margin
     - 11.3
   * - total carried
     -
     - 27.7 (40 mA)

The estimate below takes the cell current (15 mW, 21.4 mA) over the 25,600 um\ :sup:`2` outside the
macros, 0.84 uA per um\ :sup:`2`, and triples it for the densest clusters. Each figure is the drop
along one segment fed from both ends (*j* x *r* x *L*\ :sup:`2` / 8), or the current of one crossing
through its vias.

.. list-table::
   :header-rows: 1

   * - part of the path
     - estimate (mV)
     - budget (mV)
   * - M1 and M2 rails between M5 straps (27.9 ohm/um in parallel, 5.4 um)
     - 0.14
     - 2
   * - vias from M2 to M5
     - 0.34
     - 2
   * - M5 straps and vias to M6
     - 0.6
     - 3
   * - M6 straps between M7 straps (1.32 ohm/um, 21.6 um)
     - 1.0
     - 4
   * - M6 to M8 through the M7 straps
     - 0.9
     - 3
   * - M8 straps and vias to the M9 pins (0.21 ohm/um, 21.6 um)
     - 0.7
     - 3
   * - reserve
     -
     - 4
   * - total
     - 3.7 (0.5%)
     - 21 (3%)

The macros draw about 1.5 uA per um\ :sup:`2` over their area at the specification's powers.
Sign-off's drop analysis, however, adds those powers to the power in each macro's Liberty model,
so that it counts each 64x64 regfile at about 6.4 mW and each 256x128 at about 4.7 mW. The three
return FIFO regfiles then draw 27 mA on about 35 x 28 um in the south row, and run 13 read 4.22%
on VDD and 3.81% on VSS there. The worst path ran through the 0.12 um M5 straps (one or two over
each regfile, one of them without vias) and the M6 straps, since no M7 strap lay over two of the
regfiles and the M7 straps sat 4.3 um off the M9 straps. The regfile grid and the M7 offset in the
table above were added for that. On run 13's placement with the new grid, OpenROAD's drop analysis
with sign-off's inputs gives 1.90% on VDD and 1.78% on VSS (estimate; the same set-up reproduces
run 13's 4.22% and 3.81% on the old grid), and global routing stays without overflow.

Clock switch
------------

The switch is driven from the ring in three steps (interface specification, section Clock switch).
Inside the block they work as follows.

- ``PORT_HOLD`` reaches the core through a synchronizer as ``port_hold``. The core lowers
  ``deq_ready`` and ``ntc_ready``, lets the commands in D0 to D5 finish into the response buffer,
  finishes the response on offer and then keeps ``rsp_valid`` low. It then raises
  ``ports_closed``, which returns through a synchronizer as ``PORT_STATUS.closed``.
- The ring station passes the requested rate in ``CLOCK_SELECT`` to the clock switch only while the
  synchronized ``ports_closed`` is 1.
- The switch turns the old leg off and the new leg on. The select and a busy bit return to
  ``CLOCK_SELECT`` through synchronizers.
- The ports stay closed until ``PORT_HOLD`` is written to 0 again, after the neighbors have
  switched (design review, finding R14). Walks, reads and returns go on meanwhile, and the
  ``mem_clk`` side does not stop at all.

The switch (``dqp_clock_switch``) has one leg per functional clock. Each leg has a test mux
(``scan_mode`` selects ``scan_clk``) that clocks the leg's flops, a two-stage enable synchronizer
and an enable flop, all falling-edge scan flops (``SDFLx1``), and a reset synchronizer for the case
where ``core_rst_n`` and ``ring_rst_n`` are asserted together. The output gate is one
``AO222x2``, with ``core_fast`` and its enable, ``core_slow`` and its enable, and ``scan_clk`` and
``scan_mode`` as its three pairs. Each enable is gated with the inverse of ``scan_mode`` between
its flop and the output gate, so that in scan mode only ``scan_clk`` reaches the tree, even while
both functional clocks run (design review, finding R15).

The old leg's enable falls on a falling edge of the old clock, in its low phase. The new leg sees
that through its synchronizer and raises its enable on a falling edge of the new clock, so the
first pulse is a full high phase. No pulse at the output is shorter than half a ``core_fast``
period. A switch takes at most three cycles of each clock, 3 x 0.889 + 3 x 1.333 = 6.7 ns, and the
tree sees no edge in that time. The select lives only in the switch's flops. A reset of one
domain alone leaves it, and the switch returns to FAST only when the core and ring resets are
asserted together.

That forced return must not race a slow leg that has just started. The slow leg drops its enable as
soon as its synchronizers see both resets, but the fast leg's peer synchronizer may still show the
old low value. A fast leg that is not running therefore waits until nine flops in a row have seen
the slow enable low on consecutive ``core_fast`` edges (8.0 ns), which covers the slow leg's
reaction with one edge lost to metastability (4 x 1.333 = 5.3 ns) and the synchronizer (1.8 ns).
A row of flops is used rather than a counter, because a counter's unknown start value would never
clear while the reset is held (design review, finding R21). A fast leg that is already running
stays on through the reset.

Switchover measurement
^^^^^^^^^^^^^^^^^^^^^^

The switchover simulation runs the testbench's clock switch sequence (FAST to SLOW and back,
between bursts of traffic) on the synthesized netlist with zero delays, using the kit's cell models
and our macro models.

- It probes the output of the switch's output gate (``u_clock_switch.u_output_gate``) and the
  clock pin of one register behind a clock gate at a leaf of the tree.
- Time resolution is 1 ps. Each value change is recorded, so a pulse of zero width (two changes at
  one time step) counts as a pulse of 0 ps.
- It passes when each high and each low pulse at both probes, from the end of reset to the end of
  the run, is at least 444 ps (half of 888.8 ps, 444.4 ps, at 1 ps resolution), neither probe is
  unknown after reset, and the testbench's checks pass, which shows that no state was lost.

Resets
------

Each reset pin has a synchronizer (``dqp_reset_sync``) on its domain's clock, which asserts
and releases the reset on that clock. The core's runs on the tree clock, the memory side's on
``mem_clk`` and the ring's on ``ring_clk``. All registers use the reset synchronously,
because the kit's scan flops have no asynchronous reset. A reset of either side of a crossing,
FIFO or handshake, clears both of its sides. Each side sees the other's reset through a
synchronizer. What each reset does at the ports is in the interface specification (section
Resets). Inside the block:

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
   * - ``core_rst_n``
     - queue table, walkers, tracker, free map and returned bits, reorder buffer occupancy,
       response pipeline and buffer, counters, both halves of each crossing with the core
     - the clock select, the ring registers, and the ``mem_clk`` side's count of reads in
       flight, which then drops their returns
   * - ``mem_rst_n``
     - both halves of the read and return crossings, the count of reads in flight
     - all core state, tags and tag table included, for the replay
   * - ``ring_rst_n``
     - the ring station's registers (``PORT_HOLD`` to 0) and both halves of its handshakes with the
       core
     - the clock select. The requested rate reloads from the select's synchronizer, which runs
       on through a ring reset alone.

Distribution
^^^^^^^^^^^^

The core and memory resets reach their logic through registered copies, so that no single flop
drives a whole domain across the block (design review, finding R25). Each unit takes its own copy of
the synchronized reset one cycle after the synchronizer, and the queue table takes one copy for
each row of 16 entries. The copies are marked to be kept, since synthesis would otherwise merge
them back into one flop.

- The port registers (``deq_ready``, ``ntc_ready``, ``rsp_valid``, ``mrd_valid``, ``mrt_ready``)
  and the synchronizers that carry a reset to the other side of a crossing take the synchronized
  reset itself.
- A port register therefore clears on the same edge on which the copies bring the logic behind
  it into reset, and after the pin rises it opens on the edge on which that logic leaves reset.
  No port accepts a transfer while its logic is in reset.
- The ring reset drives only the ring station and has no copies. Its outputs have more than 3 ns
  of slack in both modes (run 13).

Minimum length
^^^^^^^^^^^^^^

A reset must be held until each crossing that it clears has been seen by both of its sides and
no pointer or toggle is left inside a synchronizer. The core clock is taken at its slow rate.
An asynchronous edge needs up to three cycles of the receiving clock to pass a two-stage
synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - held for
     - time
   * - ``ring_rst_n``
     - synchronized (3 ring cycles), station cleared (1), core partners see it (3 core cycles,
       within 1 ring cycle), ring-side synchronizers flushed (2)
     - 70 ns
   * - ``core_rst_n``
     - synchronized (3 core cycles, 4.0 ns), copied (1.3 ns), core cleared (1.3 ns), ``mem_clk``
       side sees it and clears (4 cycles, 4.0 ns), ring side of the counter handshake sees it
       (4 ring cycles) and its synchronizers flush (2 ring cycles)
     - 70.6 ns
   * - ``mem_rst_n``
     - synchronized (3 cycles, 3.0 ns), copied (1.0 ns), cleared (1.0 ns), core side sees it
       (4 core cycles, 5.3 ns), pointers flushed (2 cycles of each clock, 4.7 ns)
     - 15.0 ns
   * - all three
     - the above, and the switch's leg synchronizers (3 ``core_slow`` cycles, 4.0 ns), the forced
       switch back to FAST (at most 14.6 ns) and 4 ``core_fast`` cycles of reset on the restarted
       tree, one of them for the copies (3.6 ns)
     - 79 ns

The longest is 79 ns. The minimum length is 100 ns, ten ``ring_clk`` cycles, which leaves two ring
cycles of margin. The memory controller's reset must also fit in 100 ns.

Ports in reset
^^^^^^^^^^^^^^

The synchronized reset of a domain clears its port registers (``deq_ready``, ``ntc_ready``,
``rsp_valid``, ``mrd_valid``, ``mrt_ready``, ``ring_in_ready``, ``ring_out_valid``), and a
crossing holds its ports low while its other side is in reset. During a memory reset the core also
sees ``rd_ready`` and ``rt_valid`` low. The core and memory ports are driven by their registers
and can still transfer on the third rising edge of their clock after the pin falls, but not after
it. The ring ports are gated by the synchronized ring reset and close on the second. Up to its last
edge a port works normally, because the logic behind it is not yet in reset. After the pin rises, the port opens within three
cycles of its clock.

Reads in flight
^^^^^^^^^^^^^^^

- After a core reset alone, reads that had not reached ``mrd`` are lost with the read FIFO. A
  read held in the ``mrd`` port register stays on offer, as the valid/ready rule requires, and
  counts as in flight. The ``mem_clk`` side accepts and drops as many returns as it has reads in
  flight, and loads no new read while the port holds the old one or the count is above zero, so
  that no stale return meets a reused tag (design review, findings R4 and R35).
- After a memory reset alone, the controller has dropped its reads and both crossings are empty.
  The core replays the allocated tags whose returned bit is clear (see `Tags, retire and
  replay`_).
- After both, the count is cleared and the core holds no tags, so nothing is dropped or replayed.

Scan
----

Full scan uses ``SDFH`` flops, and the clock switch's falling-edge flops are ``SDFL``. ``SDFH`` has
only an inverted output, so each stage of a chain inverts. There are 16 chains, each kept within
one clock domain, because in SHIFT each domain's tree carries ``scan_clk`` on a separate path.

.. list-table::
   :header-rows: 1

   * - chain
     - holds
     - flops (est.)
   * - 0 to 12
     - the core domain, stitched by location in the flow
     - about 1,130 each
   * - 13
     - the ``mem_clk`` domain
     - about 250
   * - 14
     - the ``ring_clk`` domain
     - about 300
   * - 15
     - the clock switch's ``SDFL`` flops, chained in the RTL from ``scan_in[15]`` to
       ``scan_out[15]``, with an entry flop on the inverted leg clock and a lock-up latch at the
       exit, so that both ports change on the rising edge of ``scan_clk``
     - 28 and a latch

The longest chain takes about 11.3 us to load at 100 MHz. No chain ends on the first stage of a
synchronizer. The test enable of each clock gate is ``scan_enable``. In ``scan_mode`` the test muxes
give ``scan_clk`` to ``mem_clk``'s and ``ring_clk``'s registers and to the switch's legs, and the
output gate's third pair gives it to the core tree without an extra mux level. The switch's enables
are gated by the inverse of ``scan_mode``. The flow ends each of chains 0 to 14 in an AND gate
with ``scan_mode``, so that their outputs stay low outside scan mode rather than showing the
last flop, which no reset clears (run 12).

SHIFT mode is timed at 100 MHz with ``scan_mode`` held at 1 and the scan flops' SE pins held at 1.
The constant is not put on the ``scan_enable`` port, because the timer then drops every clock
gate's clock arc (design review, finding R19). The scan shift
simulation shifts a pattern through all 16 chains on the stitched netlist while ``core_fast`` and
``core_slow`` toggle, and compares it at ``scan_out``.

Test plan
---------

The testbench (``tb/``) drives every port of ``dqp_top`` and checks it against a reference
model of the queues (``tb/dqp_model.sv``), a memory controller model that keeps the DRAM words
and checks every read, and a ring driver that checks every answer and every passed message.
``tb/run.sh`` builds it with Verilator and runs the twelve runs that ``design.json`` lists. Each
run begins with the power-up reset: all three pins low for 200 ns, then ``core_rst_n`` released,
``mem_rst_n`` 3.1 ns later and ``ring_rst_n`` 4.7 ns after that. Every run ends with its own
verdict line, and sign-off runs the same list on the RTL and on both netlists.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``directed``
     - ring registers, empty queues, peek, reserved opcodes, one queue at a time, and every queue
       alone in the tracker's pending scan just after the scan took the queue above it (each new
       head must hit within 200 cycles)
   * - ``random`` (seeds 1 and 2)
     - random traffic in six phases, returns reordered with 1 to 16 or 1 to 40 cycles of latency.
       Seed 2 follows seed 1 in the same run after a core reset.
   * - ``burst``
     - one dequeue per cycle over 256 cached queues, ``FIGURE burst_deq_per_cycle``
   * - ``workload``
     - 64 backlogged queues, half of the packets of three to seven cells, the controller at the
       contract's 11 ``mem_clk`` cycles, ``FIGURE sustained_deq_per_cycle`` over 8,000 cycles
   * - ``reset_core``, ``reset_mem``, ``reset_ring``, ``reset_all``
     - the reset cases below
   * - ``clock_switch``
     - four switches between FAST and SLOW under traffic, a select written with open ports
   * - ``backpressure``
     - ``rsp_ready`` held low and random, ``mrd_ready`` and ``ring_out_ready`` random
   * - ``model_cases``
     - the directed tests T1 to T10 of the protocol models
   * - ``fairness`` (seeds 9 and 10)
     - the extension fairness case, then the reorder fairness case once for each seed, each
       after a core reset

The extension fairness case gives 64 queues spread over 0 to 255 thirty packets each, all of
three to seven cells and then 80% of them, with every notice sent first. A dequeue then goes
every second cycle to the next of the 64 queues in a fixed round robin, whatever the answers,
with the controller at 11 ``mem_clk`` cycles. Every queue with packets must answer hit within
2,600 core cycles of the later of the last notice and its own last hit dequeue, and the longest
wait is printed (``FIGURE hit_wait_cycles_multi_cell_100`` and ``_80``).

The reorder fairness case fills 160 queues from empty with random notices (0.4 per cycle, half of
the packets multi-cell) and commands (0.1 per cycle, 85% dequeues and 15% peeks), in three rounds
of 3,000 cycles with a core reset between them, so that link rewrites and with them reorder buffer
traffic stay frequent. A command to a queue whose head word, and its extension for a multi-cell
head, came back on ``mrt`` more than 400 core cycles before it must not answer not ready. The
longest such wait is printed for each seed (``FIGURE returned_not_ready_cycles_seed_9``). A
read-back that could pass one walker's word without limit would show at 16 walkers only for some
seeds, and seeds 9 and 10 are among them, so the listed run uses those. A run of several parts
seeds each part as its own run would be seeded and clears the bench's DRAM image before it, so
every part draws its addresses afresh.

The workload run takes ``+memory_latency``, ``+multi_cell_percent`` and ``+queues`` for runs by
hand. Its listed form uses the defaults of 11 cycles, 50% and 64 queues, and prints the latency it
used (``FIGURE memory_latency_cycles``). Each part can also be run alone, as
``+test=extension_fairness`` (with ``+multi_cell_percent`` and ``+packets``) or
``+test=reorder_fairness`` (with ``+rounds`` and ``+cycles``). ``+seeds=N`` runs ``random``,
``reorder_fairness`` or the reorder part of ``fairness`` for N seeds from ``+seed``.

``tb/run.sh`` takes run name patterns, or runs of its own given by their plusargs, which begin
with ``+`` (for example ``tb/run.sh '+test=reorder_fairness +seed=3'``). With ``TB_WALKERS`` set it
builds the design at that walker count in a folder of its own and adds the count to every log
name, from a copy of the testbench that passes the count to the design. Sign-off builds only the
default of 16, and the testbench passes no parameter to the design. ``make ci`` also runs the
twelve runs at 24 walkers (``make bench-walkers``).

Port rules in reset
^^^^^^^^^^^^^^^^^^^

These checks are active in every run, so each reset in the table is also checked at the ports:

- ``deq_ready``, ``ntc_ready`` and ``rsp_valid`` are low from the third rising edge of the core
  clock after ``core_rst_n`` falls (a 40 ns bound when ``core_rst_n`` and ``ring_rst_n`` fall
  together, because the tree may change clocks), ``mrd_valid`` and ``mrt_ready`` from the third
  ``mem_clk`` edge after ``mem_rst_n`` falls, and ``ring_in_ready`` and ``ring_out_valid`` from the
  third ``ring_clk`` edge after ``ring_rst_n`` falls.
- A transfer on the first edge after a reset pin falls is not counted, and an offer must hold
  its data until it is taken, except around a reset.
- After the drains the eight counters are compared with the bench's own counts.

Reset cases
^^^^^^^^^^^

The minimum length of every reset is 100 ns. The specification sets no order for releasing
several resets, so any order must work. Runs marked "netlist" are the scripts
``scripts/reset_x.sh`` and ``scripts/switchover.sh``. Sign-off's gate simulation also repeats every
testbench run on the synthesized and the final netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - case
     - ``core_rst_n``
     - ``mem_rst_n``
     - ``ring_rst_n``
     - together
   * - alone, in mid-traffic
     - ``reset_core``: three resets with at least four reads at the controller and returns
       reordered over 20 to 60 cycles, one of 400 ns with ring reads during it, one under
       ``PORT_HOLD``, and one with a read on offer at ``mrd`` while ``mrd_ready`` is low from
       before the reset until 300 cycles after it. The new core's first read takes the old
       read's tag, and its queue must answer with its own word. ``model_cases`` T8.
     - ``reset_mem``: four resets with the returns held for 30 cycles before, one of 400 ns.
       ``model_cases`` T7, 0 to 10 cycles after a return and beside a word in the reorder buffer.
     - ``reset_ring``: in SLOW with core traffic, with an own read and messages for other stations
       on the ring, and under ``PORT_HOLD``
     - ``reset_all``: three rounds of all three and one round of each pair, with core, memory
       and ring traffic up to the reset
   * - access in the first cycle after the end
     - a command and a notice are offered on the first core edge after the pin rises and must be
       taken within 64 cycles (``reset_core``, ``reset_all``, T8)
     - ``mrd_ready`` is high from the first ``mem_clk`` edge for four cycles, and the lost reads
       must be sent again (``reset_mem``, T7, ``reset_all``). After a core reset alone a return of
       an old read is offered on ``mrt`` at the first ``mem_clk`` edge (``reset_core``, checked to
       happen)
     - a ``CLOCK_SELECT`` read is offered on the first ``ring_clk`` edge, and its answer must
       show the bench's clock (``reset_ring``, ``reset_all``)
     - each pin of the combination as in its own column (``reset_all``)
   * - at the minimum length
     - ``reset_core``, T8. Netlist: ``reset_x``, four-state, no traffic
     - ``reset_mem``, T7. Netlist: ``reset_x``
     - ``reset_ring``. Netlist: ``reset_x``
     - ``reset_all``, all three and each pair. Netlist: ``reset_x``, all three only
   * - from a random start state
     - RTL runs start from zeros. Netlist: sign-off's gate simulation from three random starts
       and all ones, ``switchover`` from random flop values, ``reset_x`` from unknown values
     - as for ``core_rst_n``
     - as for ``core_rst_n``
     - ``reset_all`` rounds at random points of random traffic (random rates, ``rsp_ready`` and
       ``mrd_ready`` low 0 to 40% of cycles, ring messages, a random phase within 1 ns), one round
       of all three in SLOW, the pairs with ``ring_rst_n`` from SLOW
   * - in each cycle of a switch
     - ``reset_all``: the pin falls 9.5 ns and 19.3 to 25.3 ns (1.5 ns steps) after the
       ``CLOCK_SELECT`` write, switches in both directions
     - ``reset_all``: 13.3, 16.3, 19.3 and 22.3 ns after the write
     - ``reset_all``: 5.5 ns, then 9.5 to 39.5 ns in ring cycles, after which the request must
       equal the mux's select and stay there
     - ``reset_all``: all three at 5.0, 9.5 and 10.5 ns, 19.3 to 25.3 ns (0.75 ns steps), 30.5
       and 49.5 ns, switch to SLOW
   * - released in different orders
     - power-up in every run: core first
     - power-up: second
     - power-up: last
     - ``reset_all``: all three and each pair in random order, up to 30 ns apart (six orders in
       its log). Every other multi-pin reset releases all pins in one time step.

After a memory reset the memory model accepts a word read again only as a replay. That is a
read lost in the reset, or a read whose return was among the last 66 to enter the return crossing
before the reset, which is as many as the crossing holds (64 in the FIFO and port register, and
the output and skid registers). The crossing keeps its order, so every return that entered after
the oldest one sent again must be sent again too. At 24 walkers ``reset_mem`` sends such returns
again, because reorder buffer read-backs can hold the crossing's output for about 20 cycles. At 16
walkers only T7 does. Two reads with the same tag out at once fail every run.

Misses, not covered by any run:

- Two resets together during a switch.
- A reset that ends during a switch. Every reset in a switch begins there and lasts 100 ns, so it
  ends after the switch.
- The memory reset alone at every cycle of the handover (four points).
- Power-up from a random state on the RTL. Only the netlists start from random values.

Each new check of this table was seen to fail on a changed copy of the RTL or bench: a ring
station whose reset alone returns the mux select to FAST fails ``reset_all`` at the memory and ring
pair, one whose ring reset requests FAST fails it at the same point, and keeping the old returns
back after the third core reset fails the first-cycle ``mrt`` check of ``reset_core``.

Surviving mutants
^^^^^^^^^^^^^^^^^

Four mutants of the sign-off draw at RTL 865bbc4 survive, and no test can see them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port can show it
   * - ``dqp_decoder`` in ``u_read_issue.u_allocate``, bit 131 stuck at 0
     - At most 33 tags are ever taken: one per walker (16), one per extension tracker entry (16)
       and the tag on offer. The allocator takes the lowest free tag, so tags above 32 stay free
       and their allocate bit is always 0. The testbench runs reach tag 32 and no higher.
   * - ``dqp_read_issue``, ``returned[99]`` stuck at 1
     - Tag 99 is never allocated (as above), and replay asks for a tag only when it is allocated.
   * - ``dqp_read_crossing``, bit 4 of the reset value of ``core_reset_history`` inverted
     - The write pointer then clears in the second cycle of the crossing's reset instead of the
       seventh. The ``mem_clk`` side stops loading ``mrd`` three ``mem_clk`` edges after
       ``core_rst`` at the latest (3 ns), while the cleared pointer reaches it through its
       synchronizer 3.7 ns after ``core_rst`` at the earliest in FAST, so the early clear is never
       seen. It only removes margin.
   * - ``dqp_round_robin`` in ``u_walker_pool.u_fetch``, one bit of ``i > index`` inverted
     - The queue-state select then takes one walker out of turn. After a take below that walker it
       is served only when no other walker waits above the last take and none waits below it, and
       after a take at or above it, it goes ahead of every other. Every walker still reads the
       queue state of its own queue, so no word, response or counter changes. Only the cycle in
       which a walker bound by the scheduler starts its walk moves, which shows at the ports as the
       order of list reads of different queues on ``mrd``, which the specification leaves free, and
       as the time of a hit within the bounds. Once notices stop, only write-backs compete with
       fetches, and a walker that has had its fetch asks again only after it has walked its queue,
       unbound and been bound anew. With each of the 16 bits inverted in a copy of the RTL the
       twelve runs pass, at most 7% of fetch grants find a second walker waiting, the longest wait
       for a grant is 15 to 20 cycles (16 as designed), and the workload gives 0.509 to 0.517
       dequeues per cycle.

Estimates and measurements
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - estimate in this plan
     - measured by
     - measured
   * - cells, flops
     - 55,800 and 15,300 at ``WALKERS`` = 16
     - first synthesis, count per unit
     - 101,381 and 16,541 at the freeze
   * - cell area, outline
     - 8,614 um\ :sup:`2`, core 231.66 x 154.44 um
     - first synthesis, fixed at RTL freeze
     - 12,870.4 um\ :sup:`2` (14,076.2 with scan flops), core 262.44 x 174.96 um
   * - insertion delay, skew
     - 358 ps with derate at SS on the four-way tree, 80 ps limit; targets 333 ps and 48 ps
       without the derate (`Tree targets in nominal terms`_)
     - insertion and skew script on the routed database
     - 490.6 ps and 152.9 ps at SS in FAST on the binary tree, extracted (run 19); 365.1 ps and
       96.1 ps on the four-way tree (run 25); 363.5 ps and 94.1 ps before run 27's final ECO
   * - power, IR drop
     - 27.7 mW, 3.7 mV
     - sign-off power and IR checks on the workload
     - 90.04 mW, of which the clock takes 14.17 mW and the macros 58.94 mW, and a static drop of
       1.92% on VDD and 1.75% on VSS (run 19)
   * - burst and sustained rate
     - 1.0 and 0.5 dequeues per cycle required
     - testbench runs burst and workload
     - 1.000 and 0.511 dequeues per cycle, the workload at the memory contract's 11 ``mem_clk``
       cycles (sign-off bench, runs 21 to 25)
