Lionrock-DQP design review
==========================

The plan was reviewed against the requirements before design work began. Each finding is a fault
shown with a concrete case worked through the plan. The plan was changed as the fix column states,
and the last column names the test or run that covers the finding. High severity means a wrong
response, a lost packet, a hang or a missed target in ordinary use. Medium means a target missed
only under some conditions, or a fault that a test could not have shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 256 backlogged queues dequeued round robin at one per two cycles. Each word cost a
       queue-state read and write for the walk and another pair for its notice, 200% of the
       port, and a notice's read-then-write could restore an old tail over a walker's bind.
     - high
     - DRAM word counts in flops. A notice writes the queue state only for a queue whose DRAM
       part was empty and only when no walker can take it. A queue is bound only when it lacks two
       words, and binding waits for a queue-state write of the same queue.
     - workload run (``FIGURE sustained_deq_per_cycle``), Murphi pipeline model, directed run
       (a notice while its queue is being bound)
   * - R2
     - With 3-cell packets each dequeue needs a list read and an extension read, so the
       single-port tag table saw four accesses per two cycles and the rate fell to one dequeue per
       four cycles.
     - high
     - Returns are steered by comparing tags with the walkers and the extension tracker. The
       table is written at issue and read only to replay. The reorder buffer is written only for
       a return that cannot retire at once.
     - workload run with the plan's packet mix, random runs (reordered returns), reset_mem
   * - R3
     - A notice for an empty queue carries a 4-cell packet. The word retires as head, no dequeue
       exposes it, and each later dequeue answers not ready forever.
     - high
     - A has-extension bit per cached slot, and an extension tracker that issues the read at
       priority whenever a multi-cell word becomes head, by retire or by dequeue.
     - directed run (hit within the refill time without a further dequeue), Murphi messages and
       pipeline models
   * - R4
     - Tags 0 to 30 wait at the controller and ``core_rst_n`` pulses. The first new read gets
       tag 0, and the old return for tag 0 is written as queue 7's head.
     - high
     - The ``mem_clk`` side counts reads in flight (cleared only by ``mem_rst_n``), drops that
       many returns after a core reset alone and holds ``mrd_valid`` low until the count is zero.
       ``mem_rst_n`` also clears the controller's reads, and the core replays.
     - reset_core, reset_mem and reset_all (each with an access in the first cycle after the
       reset), Murphi messages model
   * - R5
     - In SLOW with traffic, ``ring_rst_n`` alone set the select back to FAST while the neighbors
       stayed at 0.75 GHz. A reset synchronizer on the tree that the mux drives could not reset
       the mux itself.
     - high
     - The select lives in the mux's flops, reset only when the core and ring resets are
       asserted together, with a reset synchronizer on each input leg. The ring station reads the
       select back.
     - reset_ring (SLOW, mid-traffic), reset_all, four-state Icarus run, switchover simulation
   * - R6
     - The core tree from the corner pin reaches about 450 to 590 ps at SS against the 350 ps cap
       (mux 130, scan mux 75, trunk 130, tree 165, leaf clock gate 60).
     - high
     - Scan select folded into the mux's output gate, SLVT clock cells, clock gates as the last
       level, a trunk of our design on M6 and M7 with a double-width rule. The plan budgets
       315 ps with derate.
     - insertion and skew script on the routed database in FAST and SLOW at SS, TT and FF,
       sign-off run
   * - R7
     - After reset every head is in slot 0, so a burst over queues 0 to 255 reads bank 0 for 256
       cycles while each refill it triggers also writes bank 0. The pointer store was also read
       on each dequeue.
     - medium
     - Slot *s* of queue *q* lies in bank (*s* + *q*) mod 4. The pointer store is read only for a
       head with an extension.
     - burst run (``FIGURE burst_deq_per_cycle``, at least 1.0, with refills running)
   * - R8
     - Each walker has one list read in flight, so 16 walkers give one dequeue per two cycles only
       with a short memory round trip. At 50 ns of memory latency they deliver 0.23 reads per
       cycle.
     - medium
     - Structure kept, since the requirements tie refill concurrency to the walker count. The
       specification states the controller round trip, packet mix and queue count for which the
       sustained figure holds, and the testbench controller keeps to them.
     - workload run
   * - R9
     - With one scan mux after the glitch-free mux, the mux's enable and synchronizer flops sat
       on clocks that do not run in SHIFT. With a scan mux ahead of it, shifting zeros into both
       enables stopped the tree mid-shift.
     - medium
     - A test mux on each input leg for the mux's flops, the tree select folded into the
       output gate, and the mux's flops built as ``SDFL`` on chain 15.
     - scan shift simulation through every chain, SHIFT timing in the placement run and the
       sign-off run
   * - R10
     - The kit's fakeram models OR written data into the array. Queue *q*'s fifth word retires
       into bank 0 over word 1, and the model stores the OR of the two.
     - medium
     - Our models of all four macro types (overwrite, unknown output without a read, old data
       on a read during a write), used by all simulations.
     - every testbench run (directed, random, burst, workload, reset and clock runs,
       backpressure) on RTL and on netlists
   * - R11
     - The bound on pulse width equals the high phase of ``core_fast``. With delays, rise and fall
       differ by a few ps per stage, so ordinary FAST cycles would read as short pulses.
     - medium
     - The plan defines the measurement: zero-delay netlist, the mux output and a leaf register's
       clock pin, 1 ps resolution, each pulse at least 444 ps.
     - switchover simulation

Later findings
--------------

A second reading of the plan, after the fixes above, found five more faults (R12 to R16). The
first runs of the testbench, synthesis, placement and the project's own simulations found six more
(R17 to R22). A reading of release 1.1's run records against the plan found five more (R29 to
R33), and the trial build after them one more (R34). Simulation of the RTL with legal traffic
that the testbench had not tried found three more (R35 to R37), and the trial build of their mends
one more (R38). The plan, the interface specification or the design were changed as stated, and
the fix column says where a finding is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - Word A of an empty queue is read while it is the tail, so its cached link is the old DRAM
       value. A 5-cell word B is then appended and fetched by its notice's address. When A is
       dequeued, B's extension read goes to A's stale link plus one.
     - high
     - The retire of B first rewrites A's cached link with B's address (one bank read and one
       write), and only then does B count as cached.
     - directed run (the stale-link case, with B cached before A is dequeued), model_cases T6,
       Murphi pipeline model
   * - R13
     - A burst of dequeues makes a new multi-cell head in every cycle. Once the tracker is full,
       the address of a new head's extension sits only in the old head's slot, which refill has
       already reused, so that queue's extension is never read and it answers not ready forever.
     - high
     - A pending bit per queue, and the old head's slot kept reserved until its extension read
       issues. The tracker holds at least 8 extension reads in flight (16 in the plan, which the
       sustained bound needs).
     - directed run (extension burst over 32 queues, accepted on consecutive edges), model_cases
       T4, Murphi pipeline model
   * - R14
     - After a switch to SLOW the block opened its ports at once, while a neighbor still ran on
       ``core_fast`` and drove a command that was sampled on ``core_slow``.
     - high
     - Hold, switch and release through the ring. The ports stay closed until ``PORT_HOLD`` is
       written to 0 after the neighbors have switched.
     - clock_switch run (the bench moves its sources to the new clock some cycles later, with
       valid held high meanwhile)
   * - R15
     - In scan mode an enable flop of the glitch-free mux that shifted to 1 let ``core_fast`` or
       ``core_slow`` through the output gate beside ``scan_clk``, so the tree saw extra edges
       during shift.
     - high
     - Each enable is gated by the inverse of ``scan_mode`` between its flop and the output gate.
     - scan shift simulation with both functional clocks toggling
   * - R16
     - After a memory reset the core replayed all allocated tags, including one whose return it
       had already taken into the reorder buffer. That tag was freed at retire and given to a
       new read, and the replayed read's return was taken as the new read's answer.
     - high
     - A returned bit per tag, set when the return is taken and cleared at allocation. Only
       allocated tags whose bit is clear are replayed.
     - reset_mem (a return held in the reorder buffer at the reset, and a check that no word is
       read twice), model_cases T7, Murphi messages model
   * - R17
     - The first workload run gave 0.480 dequeues per cycle. A retire that lost its bank to a
       dequeue (16% of list words) went to the reorder buffer and was read back only when the
       retire stage was idle, which under load took tens of cycles, so walkers waited.
     - high
     - The refused retire tries its bank once more from its own registers. Buffered words are
       read back ahead of new returns. Two crossing stages were removed and list reads go ahead
       of extension reads.
     - workload run, FIGURE sustained_deq_per_cycle
   * - R18
     - A dequeue or peek to one bank in every cycle holds back every retire into that bank. With
       all walkers bound, a notice for an idle queue is not read for as long as the flood lasts
       (1,700 ns seen in a reset_mem variant).
     - medium
     - None in the design, since dequeues have priority by the requirements. The refill bounds of
       the interface specification now assume that each bank is free in at least one cycle of
       every two.
     - not run as a bound; reset_mem waits for refill to go idle before its flood case
   * - R19
     - In SHIFT a case constant on ``scan_enable`` made the timer drop the clock arc of every
       clock gate, so about 3,900 gated registers had no clock and their shift paths were not
       timed.
     - medium
     - The SHIFT constraints put the constant on the scan flops' SE pins and time the
       ``scan_enable`` port like the other inputs.
     - the CI flow's SHIFT check of unconstrained endpoints
   * - R20
     - The first synthesis gave 111,340 cells against the planned 55,800. The queue table alone
       is about 57,000: 6,912 state flops, their clock gates, read ports of 38 bits over 256
       entries and about 140 cells of update logic per entry.
     - medium
     - Clock-gated registers and shared logic brought the total to about 98,000. The queue table
       needs its update logic moved out of the entries to come nearer the plan, which is open.
       ``WALKERS`` stays 16, since 12 walkers give 0.465 dequeues per cycle.
     - synthesis per-unit count
   * - R21
     - With all three resets asserted during a switch from SLOW to FAST, the fast leg is forced
       on by the reset term before its peer synchronizer has seen the slow enable fall, so both
       enables are high for about 0.85 ns and the output gate passes both clocks. The core is in
       reset then, and no port shows it.
     - medium
     - The fast leg's forced start waits until nine flops in a row have seen the slow enable low
       on consecutive ``core_fast`` edges (8.0 ns).
     - reset_all sweep; a standalone simulation of the switch with all resets asserted at 379
       offsets after a switch and six phases of ``core_slow`` (fails on the earlier switch with
       pulses down to 6 ps, passes now). The switchover simulation does not yet assert resets
       during a switch.
   * - R22
     - The walker round trip measured about 28 core cycles with the testbench's 8 ns controller,
       against 23.1 planned, because the crossings take about 11 ns and the core gained a candidate
       stage and a notice stage when it was pipelined. At the 15 ns controller of the first memory
       contract *R* would exceed 32 cycles, and 16 walkers would fall short of 0.5.
     - high
     - The memory contract now asks for 11 ns. Shortening the crossings back to the plan's 15
       cycles is open.
     - workload run at 8 ns only; no run at the contract's bound
   * - R23
     - After reset in functional mode, the outputs of scan chains 0 to 14 showed the last flop of
       each chain, which no reset clears, so ``scan_out`` was unknown (four-state simulation of
       the routed netlist, run 12).
     - low
     - The flow ends chains 0 to 14 in an AND gate with ``scan_mode``, and the interface holds
       those outputs low outside scan mode.
     - four-state reset check on the final netlist
   * - R24
     - The retire's bank-conflict decision took the 256:1 head lookup of D1 in the same cycle,
       20 cells deep, and the routed run missed FAST setup by 276 ps on it (run 12).
     - high
     - The conflict outcome is registered in the line cache beside the bank registers, and
       retire reads it a cycle later. Each first-try loss writes a copy into the reorder buffer.
     - all twelve testbench runs, mutants; run 13 for timing
   * - R25
     - The memory reset synchronizer's output flop drove the whole memory side through a buffer
       tree and also gated ``mrt_ready`` and ``mrd_valid`` behind their registers. Run 13 missed
       the ``mrt_ready`` output budget by 218.6 ps and ``mrd_valid`` by 98.5 ps from
       ``u_mem_reset_sync.rst_out_reg``, and SLOW setup by up to 56.1 ps on four paths from it to
       ``reads_in_flight``. The core reset's flop missed FAST setup on 103 endpoints, by up to
       103.0 ps.
     - high
     - Both ports come straight from their registers, which take the synchronized reset. Every
       core and memory unit takes its own kept copy one cycle later, the queue table one per row
       of 16 entries, so a port closes on the edge on which its logic enters reset. ``mrd_valid``
       and ``mrt_ready`` now fall on the third edge after the pin instead of the second, within the
       interface's bound, and the longest minimum-length sum grows to 79 ns of 100 ns.
     - reset_mem, reset_core and reset_all runs (ports low by the third edge, an access in the
       first cycle after each reset), all twelve testbench runs; timing waits for the next routed
       run
   * - R26
     - ``rsp_ready`` reached the enables of the response buffer's 146 clock gates through the
       buffer's push decision. Run 19 missed FAST setup at SS on 86 of them by up to 17.1 ps, and
       the second ECO round had already delayed their gates' clocks by up to 57 ps, which took the
       core tree's skew from 108.7 ps (run 17) to 152.9 ps.
     - high
     - Every valid D5 response is written into the free entry under the write pointer, and only
       the pointer depends on ``rsp_ready``. The port register's data select is the registered
       count. The handshake, the six-cycle answer and the credit of nine are unchanged.
     - all testbench runs, mutants and coverage at the change; timing in the next routed run
   * - R27
     - The four-way core tree's own budget is 341.3 ps at SS and 358.3 ps with the 5% late derate,
       8 ps over the 350 ps cap in FAST and in SLOW, since both modes share everything below the
       output gate. Its levels recompute from their stated loads and input slews within about
       1 ps on the SLVT SS tables (trunk end 38.1 ps at 55.6 fF, level 1 33.9 ps at 32.5 fF and
       63.8 ps, leaf 31.2 ps at 10.8 fF), so the miss is not an arithmetic slip. The trunk from the
       core corner to the center of the 262.44 x 174.96 um core is 218.7 um rather than 210 um,
       about 3 ps more. No margin is left for detours or extraction, which took the binary tree
       from 425 ps budgeted to 490.6 ps (run 19). The one variant under the cap, a single 210 um
       trunk segment at 160 nm (341.0 ps), is not the one the flow builds. TT (288 ps) and FF
       (250 ps) are within the cap.
     - high
     - The flow builds a core tree only once its SS budget with derate is within 350 ps including
       a line for routing and extraction, sized from the binary tree's 65 ps. The 160 nm single
       segment is the starting point, and a tree with fewer stages or wider H bars is budgeted the
       same way to find the rest. The insertion limit stays listed as open until then.
     - physical check on run 21's extracted database: 363.3 ps and 94.0 ps at SS (346.0 and
       62.5 ps without the derate), TT and FF within both limits; the SS miss stays open. Release
       1.1 (run 27): 363.5 and 94.1 ps at SS before the final ECO's skew step and 380.1 and
       110.7 ps after it, TT and FF within both limits; the 160 nm trunk was not built
   * - R28
     - A port hold is set, response X is on offer, the buffer is empty and Y is in D5 when
       ``rsp_ready`` takes X. The port register loads on the raw ``rsp_ready`` and a count of 0
       selects D5, so Y passes into the port register and the write pointer stays. The hold then
       keeps ``rsp_valid`` low, and neither the count nor a pointer records Y. On the next edge
       response Z from D5 overwrites Y's entry, and the port register, empty by ``rsp_valid``,
       loads Z over Y, so Y is lost. If ``rsp_valid`` rose for Y instead, a response would be
       offered while the neighbor may be changing clocks, the case of R14.
     - high
     - The plan now states the hold in the port register's load. The RTL's load term has held
       the port register and kept the D5 response in the buffer during a hold since R14, and
       R26 left that term as it was, so Y advances the write pointer and waits.
     - clock_switch run: every accepted command answered once, none offered during a hold, and
       the edge counted (``FIGURE hold_take_with_d5``, 4 in the run at this change); the run
       fails when the count is zero
   * - R29
     - The plan's wide-trunk variant assumes that a 160 nm wire on M6 and M7 has a fifth of the
       resistance. The extraction rules give M6 and M7 one width entry (0.032 um), the estimates
       use one value a layer, and the technology LEF has no resistance for the extractor's LEF
       option, so no judged figure would see the gain.
     - high
     - A test net of each width is routed and extracted before any build. If the resistance
       does not fall, the wide-wire plan stops.
     - run 29 (``flow/wide_wire_test.tcl``): 11.88 and 11.89 ohm/um on M6, 12.51 and 12.52 on
       M7, extracted; the plan stops
   * - R30
     - The LEF has the 0.16 um cuts only as cut classes (V5 ``Vx_0p480``, V6 ``Vx_0p640``), and
       the generated vias make 32 nm square cuts, which the DRC deck rejects on a wider wire.
     - high
     - No wide wire without bar vias given to a non-default rule and the kit's deck passed on a
       test net.
     - run 29: the router put ``VIA56`` and ``VIA67`` on the wide ends, and the kit's deck flags
       the V6 cuts on the 160 nm M7 (``V6.M7.AUX.2``); no bar via defined
   * - R31
     - The worst FAST path since run 19 runs from ``lookup_low_reg`` through the queue table read
       and the hit decision to the line cache's address, enable and write registers, an all-SLVT
       path of about 839 ps in 888.9 ps, closed since run 22 only by slower capture clocks. D2
       holds nothing but wire to the macros.
     - high
     - The line cache registers the dequeue's bank, queue and pointer read as they arrive and
       decodes each macro's address, chip enable and write enable in D2. The event bits pass one
       more register, so a counter counts its event a cycle later (interface specification,
       counters). The six-cycle answer and the one-cycle queue-state loop are unchanged.
     - ``make check-line-cache`` up to 64a9890 (k-induction against the earlier line cache,
       every port and macro pin) and its selftest; all testbench runs, with counter reads during traffic checked
       against the model's bounds; mutants 28 of 30 and 19 of 20; coverage 99.38% and 99.06%;
       timing in run 30
   * - R32
     - The final ECO's skew step buys setup with the core tree's insertion (run 27: 16.6 ps at SS
       for about 14 ps of setup), which check-physical then fails.
     - high
     - The skew step keeps a clock buffer swap only if the tree stays within 350 ps and 80 ps in
       FAST at SS and TT and in SLOW at SS.
     - run 31: on run 27's block no clock swap is kept and setup ends at -25.2 ps; run 30
   * - R33
     - A class that closes at +4 ps on one routed block fails on the next, since the second
       ECO round's reroute lost 26.6 ps (run 25) and 39.9 ps (run 27) against its estimates from
       identical guides, and the final ECO's skew step varied by about 10 ps.
     - high
     - Each class must reach about +24 ps at SS at global route. The estimates on routes take
       layer values fitted on the block's extraction, and the ECO's setup repair no longer swaps
       pins, whose new wires its SPEF does not hold (run 34).
     - run 34 (the repair's view was 36 ps optimistic, its reroute cost little); run 30 at global
       route
   * - R34
     - With the line cache's select in D2, the worst FAST path of the trial build (run 30, -52.6
       ps after both ECO rounds) runs from ``rob_stage_reg[1]`` through the retire select and 13
       wire buffers to the queue table's 256:1 retire read, and back to ``ra_phase``. The repair
       could not buffer it further.
     - high
     - The retire read is addressed by its own register, loaded a cycle ahead from the next
       values of the select's inputs. Cycles and outputs are unchanged.
     - ``make check-reorder`` up to 64a9890 (k-induction against the earlier reorder unit) and
       its selftest; all testbench runs; timing in run 38
   * - R35
     - After a core reset, a read left on offer at ``mrd`` (the controller holding ``mrd_ready``
       low) goes out with the old core's tag once the reset ends, while the new core has reused
       that tag. Two reads with one tag are then out, and the new core takes the old read's word
       as its own.
     - high
     - The read crossing keeps dropping returns while its port register still holds the old
       read, so that read goes out, its return is dropped, and no new read leaves before it is
       back. The offer is not withdrawn, so the valid/ready rule holds through the reset.
     - ``reset_core`` (a read on offer through the reset, ``mrd_ready`` low for a few hundred
       cycles after it; the memory model fails on two reads out with one tag)
   * - R36
     - The extension tracker takes the lowest-numbered pending queue. Every hit makes a new head
       pending, so while lower queues are dequeued a high queue's head waits for its extension
       read without bound (12,665 core cycles with 100 packets a queue).
     - high
     - The pending scan starts after the last queue picked, as the refill scheduler's does. The
       tracker's link and ready selects start after the last entry served.
     - fairness run (64 queues, 30 multi-cell packets each, a dequeue every second cycle round
       robin; a queue with packets must hit within 2,600 core cycles), at 16 and 24 walkers
   * - R37
     - The reorder buffer reads back the lowest-numbered walker's word first. Returns that meet a
       link rewrite keep entering it, so one walker's word can stay there while others pass
       (2,145 ns at 24 walkers), and its queue answers not ready.
     - high
     - Read-back, read candidate and queue-state fetch and write-back selects start after the
       walker served last (``dqp_round_robin``). A returned word is cached within 400 core cycles
       (plan, Refill time).
     - fairness run (160 queues filling from empty with random commands; a command to a queue
       whose word came back more than 400 core cycles before must not answer not ready), at 16
       and 24 walkers
   * - R38
     - With R35 to R37 the worst FAST path after both ECO rounds (run 40, -76.7 ps) runs from
       ``lookup_low_reg`` through the queue table's dequeue read to the line cache's
       ``write_committed`` and ``write_refused`` registers, whose loads in the queue table, the
       walkers and the retire stage lie up to 300 ps of wire away. Their clocks have no room for
       skew (run 45), and copies of the registers made the block worse (run 43).
     - high
     - The commit comes a cycle after the refusal, decided from the line cache's D2 registers,
       and a commit stage holds the attempt's registers for it. A walker is offered to the read
       candidate ahead of its commit and dropped from C1 if the commit does not come. The
       handoff queue has eight slots, three kept free. The refusal is read from the queue table
       as one bit, folded per group of 16. Ports, the six-cycle answer and the one-cycle
       queue-table loop are unchanged.
     - ``make check-line-cache`` and ``make check-reorder`` (k-induction against 64a9890 with
       the commit a cycle later), ``make check-conflict-fold``; all testbench runs at 16 and 24
       walkers, sustained 0.511 at 16; laid out in runs 46, 48 and 49, signed off in FAST, SLOW
       and SHIFT as release 1.2 (run 49: FAST setup +1.3 ps at SS)
