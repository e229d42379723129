Lionrock-DQP protocol models
============================

The refill protocol of the block is checked by two Murphi models before the walker RTL is
written. The message model (``model/messages.m``) treats the enqueue side, the memory controller
and the block as agents that exchange notices, reads, returns and resets over asynchronous
channels, and each agent acts atomically. The pipeline model (``model/pipeline.m``) runs the
walker, extension and retire logic cycle by cycle against the queue table, the banks, the tag
table and the reorder buffer. Both are checked by Rumur (Debian package ``rumur``), which
translates a model to C. ``make -C model`` builds each verifier with ``cc -O2 -mcx16`` and runs it
on 4 threads. The make fails when a verifier reports an error or a deadlock, when a cover
property is never reached, when its summary lines are missing, or when it runs past five minutes.

Both models check the same properties:

- Ownership. A queue is bound to at most one walker, and that walker is bound to it. Every tag
  in use has exactly one holder, a walker for a list read or the extension tracker for an
  extension read.
- Data. Every hit returns the head word of its queue and, for a word of three to seven cells,
  the extension of that word. A list read asks for exactly the next unread word of its queue, and
  an extension read asks for the extension of the current head.
- Order. Words are counted into the cache in list order, and the cache holds the list in order.
- Progress. From every reachable state, a state can be reached in which every queue that holds
  words can answer hit (Rumur ``liveness``, that is AG EF), and no state is a deadlock.

A message that a state does not expect is an error: a return for a free tag or a tag whose
return was taken, a return for a walker that is not waiting, a forwarded address for a walker that
already has one, a read of an address that holds no live word, and a queue-state write over an
address that is still needed.

Message model
-------------

The block side holds the queue table (fill count, cached words with their links, extension
state, reserved old head, pointer store, words in DRAM, words in flight, stale bit, owning walker,
queue-state address), the walkers, and the tag table with the returned bit and the word held in
the reorder buffer. The memory side holds the read crossing, the reads at the controller (current
ones and those sent before the last core reset), the return crossing, the drop count and the
memory reset. The enqueue side appends to each queue's list in DRAM and sends one notice at a
time. The controller reads DRAM when it returns a read, so a tail word can come back with its
undefined link even when the next notice has already been sent.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - queues, walkers, tags
     - 2, 2, 4 (Rumur scalarsets, with symmetry reduction)
   * - cached words per queue
     - 2
   * - live list words per queue in DRAM
     - 3, numbered modulo 6, so a word from the previous lap differs from the current one
   * - extension reads in flight
     - 1
   * - notices in flight
     - 1

Cell counts follow the list position (with an extension at positions 1, 2 and 5 of every six),
so every pair of neighbours occurs: without and with, with and with, with and without, and
without and without. Core reset and memory reset can happen in any state. A read waits in the read
crossing only while the memory side holds ``mrd_valid`` low after a core reset. Otherwise it goes
straight to the controller, because a read that a reset clears from the crossing leaves the same
state as one that the controller drops. Replay after a memory reset sends every replayed read at
once, which loses nothing because replay goes ahead of new reads and the controller may answer
in any order.

Pipeline model
--------------

One rule is one core cycle. Its inputs are the dequeue command at D1, the notice and the return
taken on rt in that cycle. Every decision reads the registers as the cycle found them and every
update lands at the closing edge, so the one-cycle queue-table loop and the same-cycle merges are
the ones the RTL will have. The model holds:

- the queue table in flops: fill count, head slot, has-extension bit per cached slot, extension
  state (none, pending, queued, in flight, cached), reserved old head, words in DRAM, words in
  flight, stale bit, owning walker
- the banks, with slot s of queue q in bank (s + q) mod 2, and the pointer store
- the queue-state SRAM, one operation per cycle
- the D2 stage, where a hit reads its bank and, for a head with an extension, the pointer store
- the walkers (idle, binding for one cycle while the queue state is read, bound), each holding
  one word at a time
- the tag table, a find-first allocator over the free map, and the reorder buffer indexed by tag
- the retire unit with its retry, its link rewrite, the register that marks a twice-refused word
  in the reorder buffer a cycle later, and the commit register, which holds a word that won its
  bank until it counts in the next cycle
- the extension tracker's handoff queue, its register for the next extension read, and the count
  of list reads that passed that read
- a memory that returns any outstanding read in any cycle after its issue, in any order

The model settles each bank request in the cycle in which the RTL knows its outcome, which is the
cycle after the request, so the request meets the dequeue that is in D2 in that cycle. As in RTL
92f0520, a word that wins its bank counts one cycle later, two cycles after its attempt. The fill
count, the words in flight, the has-extension and stale bits, the walker, the tag and the handoff
push all change in that commit cycle, and whether the word becomes the head is decided there
against the dequeue of the same cycle. The retire unit takes the next word meanwhile. A walker
reads again in the cycle after its commit. That is the earliest cycle in which the RTL's C2 can
grant a walker that C1 took ahead of its commit, so the model needs no C1 and C2 of its own.

Sizes are 2 queues, 2 walkers, 3 tags, 2 cached words per queue (so 2 banks), 3 live list words
per queue, one extension read in flight and 3 handoff slots. List positions are counted modulo 3,
without the lap number that the message model keeps, and positions 1 and 2 have an extension.
That gives the neighbour pairs without and with, with and with, and with and without. Two walkers
with one word each and one extension read take all three tags.

Three handoff slots are the fewest with which the space rule (see decisions) lets a word with an
extension attempt its bank at all. A walker reads at most every third cycle (read, return and bank
outcome, commit), so two walkers pass a waiting extension read at most twice in a row. We let an
extension read go first once one list read has passed it, against four in the RTL, because with a
limit of two or more it would never go ahead of a waiting list read at this size.

The only stalls and bypasses are those the specification states and the ones listed under
decisions below: the queue-table loop, the retire retry and the reorder buffer behind it, the
return that waits while the buffer is read back, the stale-link rewrite before the new word counts,
the retire's wait for handoff space, the pending bit with the reserved old head, the order of list
and extension reads, and the find-first tag.

Results
-------

Figures from ``make -C model`` (Rumur 2025.02.02, 4 threads). The message model has not changed
since its first run. The pipeline figures are those of the model of RTL 92f0520, with the commit
a cycle after the bank outcome and the handoff queue. The whole make took 6 min 41 s.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
   * - messages
     - 302 bits
     - 2,537,568
     - 15,784,131
     - 166 s
   * - pipeline
     - 249 bits
     - 2,967,104
     - 17,708,280
     - 220 s

Every cover property was reached. The rarest were an extension read that goes ahead of a ready
walker (4,720 states), a head that waits in the handoff queue behind the tracker's register
(19,808) and both queues waiting for an extension (31,664) in the pipeline model, and a read sent
before a core reset still at the controller while a new read waits in the message model (29,952
states). Rumur's liveness pass runs on one thread. It took about half of the message model's run
and 146 s of the pipeline model's 220 s, after a search of 74 s. The commit cycle raised the
pipeline model from 1,724,596 states (166 s on 2 threads) to the figure above. Before the walker
was limited to one word, four tags gave 3,673,636 states and 297 s, too close to the five-minute
limit, so the model keeps three.

``make -C model model-selftest`` switches one rule off in a copy under ``build/model`` and
expects the named error:

.. list-table::
   :header-rows: 1

   * - switch
     - rule removed
     - error reported
   * - ``BUG_REPLAY_ALL`` (messages)
     - replay skips tags whose returned bit is set
     - invariant "reads in flight match the returned bits" failed
   * - ``BUG_NO_DROP`` (messages)
     - the memory side drops the returns of reads sent before a core reset
     - core took the return of a read sent before its reset
   * - ``BUG_STALE_LINK`` (messages, pipeline)
     - the link rewrite behind a word read as the tail
     - extension read for a word that is not the head

Decisions
---------

The models fix the following rules, which the RTL must follow.

Notices and walkers:

- A notice forwards its address only when the queue's DRAM count is zero before it. It then goes
  to the owning walker, or binds a free walker directly when the queue has room for one more
  word, or else is written to the queue state.
- A list read is the last one when the DRAM count is one and no notice for the same queue is
  accepted in that cycle. A notice in the same cycle counts, because its link was written
  before it was sent.
- A walker takes the link of a returned word only when the read was not the last one. The link
  of the last one may be undefined, and when it is defined the notice has already brought the
  same address.
- A walker holds one word at a time. It sends its next read only after that word has counted,
  unbinds only when its read has returned and its word has retired, and never in a cycle that
  brings a notice for its queue. It moves on with its word's commit, together with the tag and
  the queue table, and not when the bank outcome is known. It writes its fetch address back to
  the queue state when words are left in DRAM. The message model still lets a walker hold several
  words that have not retired, which allows more than the RTL does.
- The queue-state SRAM takes one operation per cycle: a notice write first, then a walker's write
  back, then a bind's read. Because every macro input is registered, a bind issued after a write
  reads the new address.

Retire and extensions:

- One word tries its bank at a time, and only the oldest word of its walker. A word that wins
  counts in the queue table a cycle after the outcome, while the next word tries its bank. A
  word waiting in the reorder buffer retires ahead of a new return, which waits in R1 meanwhile.
  A return that finds its bank taken tries the same slot in the next cycle, and the new return
  waits for that cycle.
  Only a second loss sends the word to the reorder buffer, where it is marked a cycle later,
  because the bank outcome is registered. A return that finds the retire unit busy with a link
  rewrite is written to the buffer at once.
- Bank priority is the dequeue read at D2, then the retire unit (the word's own write, the
  predecessor's read and write), then the tracker's read of a reserved old head.
- A word behind a cached word with the stale bit is written to its slot, then the predecessor's
  slot is read and written back with the new word's address, and the word counts in the cycle
  after that write. The stale bit takes the counted word's last flag and is cleared when the cache
  empties. If the predecessor is dequeued during the rewrite, the write lands in a free slot and
  does no harm.
- Whether a counted word becomes the head is decided in the commit's cycle, taking the dequeue
  of the same cycle into account. A new head with an extension pushes its own address into the
  tracker's handoff queue, which goes into the tracker's register ahead of the heads made by a
  dequeue.
- The push comes with the commit, two cycles after the attempt, and one attempt or retry is made
  per cycle. Three pushes can therefore still come after the count that an attempt sees, its own
  included. A word with an extension tries its bank only while that count leaves three slots
  free (at most 5 of the RTL's 8), and otherwise waits in the retire unit, where new returns pass
  it into the reorder buffer. A retry does not look again, because its attempt already did. The
  model settles the attempt a cycle late, so it keeps the count of the last cycle for this rule.
- A dequeue that makes a cached word with an extension the head sets the pending state and
  reserves the old head's slot, which counts as occupied for refill. The tracker reads the
  reserved slot's link when its bank is free and frees the slot when the extension read issues.
- List reads go ahead of extension reads on the read port, and an extension read that one list
  read has passed goes next (four in the RTL, see the sizes above). Both take the first free tag,
  and a tag freed in a cycle can be allocated from the next one.
- The pointer store has one port. An extension return is not taken in a cycle in which a hit
  reads the pointer store.

Resets:

- A return has reached the core when the core takes it on rt, which sets the tag's returned bit.
  Returns still in the return crossing at a memory reset are cleared with it and replayed.
- After a memory reset, every allocated tag whose returned bit is clear is sent again, before any
  new read. A return taken but not yet retired is kept.
- The memory side counts reads sent on ``mrd``. Reads still in the read crossing at a core reset
  are dropped without being counted. The drop count is the count at the reset, and ``mrd_valid``
  stays low until it is zero.

Findings
--------

The first two were found while the pipeline model was written, against its own first version.
The others were found by removing one rule at a time to see whether the models need it, and every
such removal failed. The last two were found after the commit moved, by putting one of its updates
back in the cycle of the bank outcome. Each counterexample is turned into a directed test below.

.. list-table::
   :header-rows: 1

   * - case
     - model, error
     - rule
     - test
   * - a notice arrives in the cycle in which its walker unbinds because the DRAM count is zero
     - pipeline: walker drops a fetch address
     - no unbind in a cycle with a notice for the walker's queue
     - T1
   * - a notice arrives in the cycle in which the walker issues the read of the only counted word
     - pipeline: deadlock, both queues hold DRAM words and their walkers have no address
     - the last flag counts a same-cycle notice
     - T2
   * - a dequeue empties the cache in the cycle in which a word with an extension counts
     - pipeline, with the head decided before the dequeue: deadlock, the head never gets its
       extension read
     - head decided in the counting cycle
     - T3
   * - a refill read is issued into the reserved old head's slot
     - pipeline, with room that ignores the reservation: retire over the reserved old head
     - the reserved slot counts as occupied
     - T4
   * - a walker follows the defined link of the last counted word
     - messages: walker has two fetch addresses, the next word would be read twice
     - link taken only when the read was not the last
     - T5
   * - a word read as the tail, then a word with an extension behind it
     - both, without the rewrite: extension read for a word that is not the head
     - stale-link rewrite
     - T6
   * - a memory reset while a taken return waits to retire
     - messages, replaying every allocated tag: a second read of the tag is in flight
     - returned bit in replay
     - T7
   * - a core reset with reads at the controller
     - messages, without the drop count: the core takes a stale return
     - drop count
     - T8
   * - a walker unbinds while its words wait in the reorder buffer
     - both: a tag is held by a walker that is not bound
     - unbind only after every word has retired
     - T9
   * - list reads go first while each walker may hold two words that have not retired
     - pipeline: deadlock, the three tags are held by words waiting to retire, the retire waits
       for the tracker's register, and the extension read in it waits for a tag
     - a walker holds one word, so at most 33 tags are ever taken (16 walkers, 16 tracker
       entries and the tag on offer)
     - none, the RTL's walker already holds one word
   * - a dequeue empties the cache in the commit cycle of a word with an extension, while the
       head is decided a cycle earlier, when the bank outcome is known
     - pipeline: deadlock after 14 cycles, both queues cache two words and their heads wait for
       an extension that nothing reads
     - head decided in the commit's cycle
     - T3
   * - a walker moves on when its word wins the bank, while its tag and the queue table wait for
       the commit
     - pipeline: invariant "one holder per tag" failed, the word in the commit register has no
       holder
     - the walker, the tag and the queue table change together at the commit
     - none, the RTL's walker leaves its returned state only on ``commit_valid``

Directed tests
--------------

Each test names the port events. Where the window depends on internal timing, the test sweeps
the offset, so that one run of the sweep hits the cycle of the counterexample. Every test ends
with dequeues of the queues involved until they answer empty, and each word must hit exactly once,
in list order, within the refill time of the interface specification, with the right extension
pointers.

T1. Notice in the cycle of an unbind. Queue 5 is empty. Send a notice for word A (one cell) and
answer its read on ``mrd`` at once. Send the notice for word B (one cell) at an offset of 0 to 12
core cycles after the ``mrt`` transfer of A's return, one run per offset. B must be read exactly
once on ``mrd``. Repeat with four cells for B.

T2. Notices back to back. Queue 9 is empty. Send notices for A and B in consecutive cycles,
then with 1, 2 and 3 idle cycles between them. The memory answers each read at the nominal
latency. B must be read exactly once, at B's address. No dequeue may answer not ready for longer
than the refill time.

T3. Dequeue as a multi-cell word arrives. Queue 3 holds word A (one cell) cached, and word B
(four cells) has been noticed. Hold B's return, then transfer it on ``mrt`` and dequeue queue 3
at an offset of -2 to +10 core cycles from that transfer, one run per offset. The dequeue of A
hits. The next dequeues must hit B with B's pointers, and ``mrd`` must show B's extension read at
B's address plus one.

T4. Refill behind a reserved head. Queue 0 holds A (one cell) and B (four cells) cached, and
word C is in DRAM. Dequeue A, and in the following cycles dequeue queues whose heads lie in the
bank of A's old slot ((slot + queue) mod 4 equal), so that the read of A's link for B's extension
waits. C's return arrives in that window. B must hit with B's pointers and C must follow.

T5. Notice while the last read is out. Queue 7 is empty. Send the notice for A. Hold A's read at
the memory, then write B, write B's address into A's link, send the notice for B, and only then
return A with its defined link. B must be read exactly once on ``mrd``.

T6. Stale link. Queue 2 is empty. Write A (two cells) with an undefined link (a value that is no
word's address), send its notice, and return A's read before B is written. Then write B (four
cells) and its extension at B's address plus one, write B's address into A's link, and send B's
notice. When both are cached, dequeue A and then B. B must hit with its pointers, and ``mrd`` must
show an extension read at B's address plus one and none at A's old link plus one. Repeat with
B's notice sent before A's return, where no rewrite is needed.

T7. Memory reset beside a taken return. With several queues refilling, assert ``mem_rst_n`` for
100 ns at an offset of 0 to 10 core cycles after an ``mrt`` transfer, one run per offset, with
dequeues running so that some returns wait in the reorder buffer. After the reset, a tag whose
return was transferred on ``mrt`` earlier than the return-crossing latency before the reset must
not be sent again, and every tag without a return must be sent exactly once. No tag may be sent
twice without a return in between.

T8. Core reset with reads out. With reads outstanding at the memory, assert ``core_rst_n`` alone
for 100 ns. The memory returns the old reads only after the reset has ended, one at a time.
``mrd_valid`` must stay low until the last old return has been transferred on ``mrt``. Notices sent
after the reset reuse the same tags, and no response may carry a word of the old reads.

T9. Refill while the bank is busy. Queue 4 has five words noticed. Keep the bank of its tail slot
busy with a dequeue burst on other queues ((slot + queue) mod 4 equal) while its returns arrive,
so that they wait in the reorder buffer. Send further notices for queue 4 once its DRAM count
has run out, so that the queue is bound again. Every word must hit once, in list order.

The testbench run ``model_cases`` holds T1 to T9 and one more case that came from a surviving
mutant rather than from the models. T10 retires a multi-cell word behind one, two or three cached
words (queues 65, 129 and 193) while a dequeue of the same queue hits, moving the dequeue across
the retire cycle. The new word's has-extension bit must land in the right slot, so its later hit
returns its own pointers.

What the models leave out
-------------------------

- The response path after D2 (bank mux, skid buffer, ``rsp_ready``, ``deq_ready``), peek,
  reserved opcodes and request ids. A peek differs from a dequeue only in changing nothing, and
  the hit checks cover its data.
- The register ring, ``PORT_HOLD`` and the clock switch.
- Crossing depths, synchronizer latency and the order inside the return crossing, which the
  message model treats as a set, and the memory's latency bounds. Any latency and any order is
  allowed, which is a superset of the interface.
- Resets in the pipeline model, which the message model covers at message level.
- The single port of the reorder buffer (a write and a drain read may share a cycle) and its
  read latency.
- Round-robin arbitration. The scheduler, walkers and tracker use fixed priority, and progress is
  checked as reachability (a hit can always be reached), not as fairness.
- The tracker taking the old head's link from the D3 read of the dequeue.
- A retry that loses its bank a second time. With two queues and two banks, the bank of a retry
  is taken in two cycles in a row only by dequeues of two queues other than the word's own, so
  this cannot happen at this size, and the mark of a twice-refused word a cycle later is written
  but not reached. The testbench reaches it: with a counter added to RTL 843018c, every run but
  ``directed`` had retries that lost twice (138 in ``workload``, 68 in ``model_cases``).
- The reorder buffer's two-cycle read and the R1 register. A buffered word is read back and
  retires in the cycle in which it is chosen, and a return that waits in R1 is one that the model
  does not take in that cycle.
- The read candidate stages C1 and C2. A walker reads in the cycle after its commit, as in the
  RTL, but C1 is not held, so the cycle that a dropped walker costs the next ready walker in C1 is
  not modelled. A read granted in the commit's own cycle also passes the model, so only the order
  of the walker after the bank outcome is checked, not the extra cycle.
- The margin of the handoff queue. At two queues it holds at most one head, because the other
  queue's head is then the one in the tracker's register, so the overflow assertion cannot fail.
  The wait for space is reached, but the margin of three pushes rests on the count in the
  decisions above, not on the model.
- Full sizes: 256 queues, 4 cached words, 16 walkers, 256 tags, 4,095 words per queue, eight
  extension reads in flight and eight handoff slots.
- Descriptor bits other than the cell count, and the cell count 0.
