# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: release 1.2 is run 49's routed database (0792258, RTL 92f0520): `SIGNOFF PASS dqp` in
FAST, SLOW and SHIFT, the switchover set 44 of 44, every own check passing; it was not built from
a clean start in one go, and a clean `make signoff` of its commit has not been run.** Run 49
(`runs/49_touch_up.rst`) is run 46's clean start, stopped twice and continued from its kept
stage outputs (runs 46 and 48), with the flow's touch-up round added at 0792258: FAST setup
+1.3 ps at SS, SLOW 21.3 ps, hold 3.7 ps at FF in FAST and SLOW and 2.4 ps in SHIFT, core tree
346.5 ps and 78.3 ps in FAST at SS. Its margins are small (1.3 ps of setup, 1.7 ps of tree
skew, 0.6 ps of slew at FF). The rest of this paragraph is release 1.1 (RTL before the mends of
design review R35 to R38).

 Release 1.1 is run 27 (`runs/27_release.rst`): one `make signoff
SIGNOFF_THREADS=11 SIGNOFF_OPTIONS=--record` of a789f27 (flow of ff8de55, RTL 2b34a87) in a fresh
clone with an empty build folder, started once and not touched, 4 h 07 min. It ends `SIGNOFF PASS
dqp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`: FAST setup
+4.0 ps at SS, SLOW 81.3 ps, hold 3.0 ps at FF in every mode, worst slew 0.2843 ns. The
switchover set passes 44 of 44 cases on its netlist, and scan shift, four-state reset, views, SDC
read-back and Liberty clock arcs pass. One own check fails, and `make signoff` exits with an error
for it: `check-physical` on the core clock tree at SS (380.1 ps and 110.7 ps against 350 ps and
80 ps in FAST; TT and FF pass), in `signoff/pending` with its figures and cause. In run 27 the
final ECO's useful-skew step added 16.6 ps at SS to the latest sink (363.5 ps before it).

Run 28 was the same command once more, in a fresh clone of 58f733a (flow and RTL as a789f27) with
an empty build folder and the lock folder beside the clone (`lock` passes), started once and not
touched, 4 h 12 min. It ended `SIGNOFF FAIL dqp (not signed off): 27 passed; failed: slack`: FAST
setup at SS -0.19 ps on 1 of 35,992 endpoints, `u_core.u_command_intake.lookup_low_reg[15]` to
`u_core.u_line_cache.pointer_address_reg[5]`. Every other sign-off check passed, and so did the
switchover set (44 of 44), scan, reset, views, SDC read-back and Liberty arcs; the core tree read
380.1 ps and 110.9 ps at SS (362.0 and 78.6 ps without the derate). Its detailed router's first
iteration ended at 54,346 violations (run 27: 54,382), so run 28's routed block is a fifth one:
detailed routing at 11 threads does not repeat (runs 21, 23, 25, 27 and 28 from identical
guides), and the same commit signs off in one build (run 27) and misses by 0.19 ps in the next
(run 28). Release 1.0 was run 19 (flow 5d07b34).

**Work after release 1.1, built clean in run 38 (a337df0), not a release:** the line cache
decodes its macros' addresses and enables in D2 from registered D1 terms, the event bits take one
more register, and the queue table's retire read is addressed by a register of its own (RTL
changes after freeze R31 and R34, proved equivalent by `make check-line-cache` and `make
check-reorder`; testbench, mutants and coverage as before). The core tree has second drivers for
its two upper H levels and a tap limit (run 33), the final ECO balances the tree by flavor and
may no longer spend its insertion for setup (runs 31 and 37), the estimates on routes take layer
values fitted on the block's own extraction, the ECO repair no longer swaps pins (run 34), and
detailed routing runs in a session of its own (run 32). Run 38 (`runs/38_release.rst`), one
`make signoff SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record` in a fresh clone, started once and
not touched, is the first clean build whose core tree passes `check-physical` at SS, TT and FF in
both modes (344.2 ps and 79.0 ps in FAST at SS). It ended `SIGNOFF FAIL dqp (not signed off): 25
passed; failed: rtl, slack, electrical`: FAST setup at SS -10.8 ps on 22 endpoints
(`u_core.u_read_issue.replay_tag_reg[1]` to `table_enable_reg`), where the flow's final ECO read
+5.2 ps on its own extraction; FF slew 0.3204 ns on two test enable pins against 0.32 ns; and the
RTL comparison, in which 3,642 RTL registers (the line cache's D2 registers of R31 among them)
find no partner in the final netlist. The switchover set (44 of 44), scan, reset, views, SDC read-back and every other
sign-off item that reported passed.

**RTL after run 38 (e5a87da to 92f0520), not laid out to sign-off yet:** three faults at the
ports are mended (design review R35 to R37). The extension tracker's pending scan is round robin,
and so are the reorder buffer's read-back, the read candidate, the queue-state fetch and
write-back selects and the tracker's link and ready selects (`rtl/dqp_round_robin.sv`), so no
new head and no returned word can be passed without bound. After a core reset the read crossing
keeps dropping returns while its `mrd` port still holds the old core's read. The testbench's
fairness run and the extended `reset_core` run fail on the RTL before e5a87da and pass after it,
at 16 and 24 walkers. Sign-off's RTL comparison passes again (a8e9e6e): R31's unreset
`status_stage` register, an exact copy of the response unit's `stage_status[0]`, had left the
whole refill loop without partners (`runs/39_round_robin_trial.rst`), and `make ci` now runs the
comparison on its placed database. The builds of this RTL so far: run 39 (e5a87da) was stopped
at global route at -163.7 ps; run 40 (a8e9e6e's RTL) went through both ECO rounds and ends at
-76.7 ps in the second round's view (TNS -150 ps), all of it on the line cache's
`write_committed_reg` and `write_refused_reg` behind the queue table's dequeue read
(`runs/40_trial.rst`). A repeat of run 40 read its figures exactly through detailed routing and
the swaps (runs 43 and 45), and a build at seven threads matched one at 14 through the tree
stage, so the flow repeats one netlist; a small change to the netlist or to the placement moves
global route by 70 to 150 ps. Runs 41 to 44 tried copies of the low predecodes (41, 42), copies
of `write_committed` for the queue table and the walker pool (43, -243.0 ps at global route; taken
out again) and the predecode registers moved to their loads after global placement (44, -190.4
ps), all at global route, none better than run 40 (-97.3 ps). On run 40's routed block the two
registers are clocked within 35 ps of the tree's latest sink, and the paths that they launch have
under 17 ps, so no skew of their clocks helps (run 45).

**RTL of 92f0520 (design review R38):** the commit of a retired word comes a cycle after its
refusal, decided from the line cache's D2 registers, and a commit stage in the reorder unit holds
the attempt for it. A walker whose word has tried its bank is offered to the read candidate ahead
of the commit and dropped again if the commit does not come, so the walker's round trip keeps its
length. The tracker's handoff queue has eight slots, three kept free for pushes on their way. The
refusal is read from the queue table as one bit, folded per group of 16. The twelve testbench runs
pass at 16 and 24 walkers, sustained 0.511 at 16 (0.577 at 24), burst 1.000. `make
check-line-cache` and `make check-reorder` prove the line cache and the reorder unit against
64a9890 with the commit a cycle later, and `make check-conflict-fold` proves the folded bit on the
queue table. The pipeline model follows the new timing (`doc/model.rst`). Run 46, a clean `make
signoff` of 92f0520, read -133.9 ps at global route and was stopped there, then continued in the
same checkout from detailed routing: 0 routing violations, -59.7 ps after the swaps, -11.9 ps
after the first ECO round and -5.8 ps (TNS -66 ps) in the second round's repair view (run 38:
-7.3 ps, run 40: -76.7 ps), -21.9 ps (TNS -1,296 ps) after the second reroute and its swaps, and
was stopped in the final ECO's skew step (`runs/46_commit_stage.rst`). Run 48 carried the same
block through the final ECO (-5.0 ps after its skew step), finish, views, own checks, switchover
and `signoff run`: `SIGNOFF FAIL`, on FAST setup at SS alone, -5.0 ps on 15 handoff address bits
behind one 96.6 um wire; every other sign-off item, every own check and the switchover set (44
of 44) passed (`runs/48_final_signoff.rst`). The flow's touch-up round (0792258) puts a repeater
on that wire and routes the changed nets alone: +1.3 ps in the flow's FAST report at SS. Run 49
is that round and the rest of `make signoff` on run 48's block (`runs/49_touch_up.rst`):
`SIGNOFF PASS dqp: 28 passed`, FAST setup +1.3 ps at SS, `make signoff` without an error.

![Placed block of run 19](runs/images/place_19.png)

Placement of run 19 (`make readme-image`): the 12 SRAM macros on the north and south edges and
the cell density between them. The routed wires of release 1.1 (run 27) are in
`runs/images/route_27.png`, those of run 38 in `runs/images/route_38.png`; those of runs 21, 23, 24 (variant B), 25 and 26 (trial 1) in
`runs/images/route_21.png` to `route_26.png`, and run 21's clock tree's trunk and H-tree wires by
layer in `runs/images/tree_layers_21.png`.

## Targets and results

Figures from run 27 (`runs/27_release.rst`, sign-off in `runs/signoff.csv` written by `signoff
run --record`), the clean-checkout build of a789f27 that is release 1.1, unless a row names another
run.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | sign-off bench, runs 21 to 27 |
| sustained rate | at least 0.5 dequeue per cycle | 0.511 at the memory contract's 11 `mem_clk` cycles (0.554 at 8); 0.511 on the current RTL (0.577 at 24 walkers) | sign-off bench, runs 21 to 27 (0.554: `doc/plan.rst`, RTL 2992184 and 843018c); CI of 84eda7a |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench, gate-level simulation | every run passes | 19 bench items; gate-level simulation of both netlists passes | sign-off, runs 21 to 27 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; on the current RTL 27 of 30 (#1, #4 and #10 survive, `doc/plan.rst`, Surviving mutants) and 19 of 20 | sign-off, runs 21 to 27; CI of 84eda7a |
| line and branch coverage | 90% | 99.37% of lines, 99.06% of branches; 99.40% and 99.08% on the current RTL | sign-off, runs 21 to 27; CI of 84eda7a |
| cells | 100,000 planned (the mission's "about 50,000" was an estimate; `doc/plan.rst`) | 101,667 after synthesis; sign-off's size check passes (91,806 logic cells); 116,912 placed (run 25: 116,850) | sign-off, run 27 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative | release 1.2 (run 49): met, +1.3 ps (run 48, the same block before the touch-up round: -5.0 ps); release 1.1: met, +4.0 ps (run 25: +0.3 ps; run 23: -1.3 ps on 4 endpoints; run 19: -28.9 ps on 146) | sign-off, runs 27 and 49 |
| setup at SS, SLOW | slack not negative | run 49: met, 21.3 ps; release 1.1: met, 81.3 ps | sign-off, runs 27 and 49 |
| hold, FAST and SLOW | slack not negative | run 49: met, worst 3.7 ps at FF; release 1.1: met at SS, TT and FF, worst 3.0 ps at FF | sign-off, runs 27 and 49 |
| hold, SHIFT | slack not negative | run 49: met, worst 2.4 ps at FF; release 1.1: met, worst 3.0 ps at FF, 3.2 ps at SS | sign-off, runs 27 and 49 |
| utilization, outline | 53%, 3:2, fixed at RTL freeze | held at placement by `check-floorplan`; 58.1% final, of which the tree adds 1.1 points, repair buffers 3.9, hold buffers 1.0 and taps 0.5; core 262.44 x 174.96 um, die 268.92 x 179.28 um | runs 21 to 27, `check-physical` |
| SLVT share | at most 32% | run 49: 12.7%; release 1.1: 11.0% | runs 21 to 27 and 49, `check-physical` |
| core tree insertion delay | at most 350 ps | run 49: met, 346.5 ps at SS in FAST, 345.0 ps in SLOW; release 1.1: **missed**: 380.1 ps at SS, 293.9 ps at TT, 256.7 ps at FF in FAST; 378.4 ps at SS in SLOW (extracted, with the 5% derate; 362.0 ps at SS without it; 363.5 ps before the final ECO's skew step; run 25: 365.1 ps; runs 21, 22 and 24: 363.3 ps; run 19: 490.6 ps); in `signoff/pending`; run 38, a clean build that is not a release: 344.2 ps at SS in FAST, 342.5 ps in SLOW, passes | runs 27 and 49, `check-physical`; run 38 |
| core tree skew | at most 80 ps | run 49: met, 78.3 ps at SS in FAST, 78.8 ps in SLOW; release 1.1: **missed**: 110.7 ps at SS, 78.6 ps at TT, 69.6 ps at FF in FAST; 111.2 ps at SS in SLOW (78.5 ps at SS without the derate; 94.1 ps before the final ECO's skew step; run 25: 96.1 ps; runs 21, 22 and 24: 94.0 ps; run 19: 152.9 ps); in `signoff/pending`; run 38 (not a release): 79.0 ps at SS in FAST, 79.5 ps in SLOW, 63.6 ps at TT, passes | runs 27 and 49, `check-physical`; run 38 |
| slew, capacitance, port buffers | within Liberty and the kit's limits | run 49: met, worst slew 0.3194 ns at FF (0.6 ps under the limit), 0.2863 ns at SS, 0.2804 ns at TT; release 1.1: met, worst slew 0.2843 ns at SS, 0.2699 ns at FF, 0.2637 ns at TT, none over; capacitance and port buffers met (run 25: 0.325 ns at FF on 24 pins of one 103-sink net) | sign-off, runs 27 and 49 |
| switchover simulation | no pulse under 444 ps, no lost state | 44 of 44 cases pass (runs 27 and 49); shortest pulse 444 ps (`doc/switchover.rst`) | run 27, `make switchover` |
| scan shift | every chain | all 16 chains on the final netlist | run 27, `check-scan` |
| four-state reset | no unknown control output | 30 checks pass on the final netlist | run 27, `check-reset-x` |
| routing, DRC, LVS | no error | 0 detailed-route violations; sign-off routing, DRC and LVS pass (the kit has no antenna rules) | sign-off, runs 21 to 27 |
| static IR drop, power | IR at most 3% per rail | run 49: 1.92% on VDD, 1.75% on VSS, power 93.2 mW; release 1.1: 1.91% on VDD, 1.74% on VSS; power 90.5 mW on the workload (clock 13.6 mW, macros 58.9 mW) | sign-off, runs 27 and 49 |
| clock slew, port-register skew | 60 ps at TT; 44.4 ps in FAST | 59.0 ps; 20.2 ps | sign-off, run 27 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification, with floorplan and clocking), interface specification, integration notes, design review table, model notes |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/macros/` | our own simulation models of the four macro types |
| `tb/` | self-checking testbench with its reference model (`tb/dqp_model.sv`) |
| `model/` | Murphi models of the messages and of the walker, extension and retire pipeline |
| `constraints/` | one SDC per mode (`dqp_fast.sdc`, `dqp_slow.sdc`, `dqp_shift.sdc`), built from pieces by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by stage in `flow/settings.tcl` and `flow/backend_settings.tcl` |
| `scripts/`, `tests/` | the project's own checks (switchover and scan shift simulations, four-state reset check, physical targets, floorplan check) and their bad inputs; the endpoint classes and the unit map of a database (`scripts/endpoint_classes.tcl`, `scripts/unit_map.tcl` and `scripts/unit_map.py`) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts' ASAP7 platform (read in
place from `$FLOW_HOME`, default `/opt/orfs/flow`). `make model` needs Debian's `rumur`, and
`make readme-image` ImageMagick's `convert`.

## Commands

The test command is `make ci`, which `.ci/run` calls after installing what it needs.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, then the CI flow (synthesis through detailed placement without timing repair, a constraint check per mode, macro and supply check, `signoff run --early` and `signoff run --only rtl` on the placed database, floorplan check and its selftest, the switchover and four-state reset simulations on the synthesized netlist, the two equivalence checks, the queue table's conflict fold and their selftests, the twelve testbench runs at 24 walkers); ends with a count of steps passed and failed | about 37 min (20 steps at 865bbc4, at low priority beside two builds) |
| `make bench`, `make bench-walkers` | the twelve testbench runs (`tb/run.sh`), and the same at 24 walkers (`TB_WALKERS=24`) | about 75 s each at 4 jobs |
| `make check-line-cache`, `make check-line-cache-selftest` | k-induction of the line cache against its form of 64a9890 with `write_committed` passed through one more register (every port and every macro and clock gate pin; up to 64a9890 the check compared the line cache with its form before the D2 input registers, 2992184), and the same with its bank address select inverted, which must fail (both in `make ci`) | about 2 s each |
| `make check-conflict-fold`, `make check-conflict-fold-selftest` | proof that the queue table's `dequeue_conflict` equals `\|(write_target & dequeue_use)`, the form that `check-line-cache` assumes, with every entry register and every input free, and the same with bank 3 left out of the group compare, which must fail (both in `make ci`) | about 15 s each |
| `make check-reorder`, `make check-reorder-selftest` | k-induction of the reorder unit against its form of 64a9890, whose commit registers stand for the attempt registers, with a commit stage loaded on `attempt_valid` behind them (every port, the buffer macro's and clock gates' pins and every register; up to 64a9890 the check compared the unit with its form with the combinational retire select, 1fe5c0b), and the same with the retire select reading the wrong stage, which must fail (both in `make ci`) | about 10 s each |
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 18 min on 14 threads (run 19), 19 min on 11 (run 21) |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | scan stitching and clock tree with repair; SHIFT hold repair, global routing with repair, and detailed routing in a session of its own from the written global route (`flow/droute.tcl`, address-space randomization off, which repeats from one input: run 32); extraction in its own session and threshold-voltage swaps on failing setup paths, then two routed ECO rounds, each with a full reroute (the second round repairs the test enable slew in a session of FF alone first, nets of 32 sinks or more to 240 ps and the others to 288 ps), swaps again on the second round's extracted block, and the final ECO by flavor swaps alone, one corner a session (`flow/eco_final.tcl`: drivers of nets near the slew limit at FF, SS and TT; useful skew on clock buffers and registers at SS, with hold at FF and TT and clock slew at TT read by sessions of those corners, and a clock buffer swap kept only while the core tree stays within 350 ps and 80 ps in FAST and SLOW at SS, TT and FF; SHIFT hold check); then the touch-up round (`flow/eco.tcl`, REPEATERS: a BUFx12f of SLVT halfway along each wire of over 40 ps on the failing setup paths at SS, a fresh global route and detailed routing of the nets that lost their wires alone) (`finish` takes these; `ECO_TOUCH=0` takes the final ECO's block, `ECO_FINAL=0` the swaps before the final ECO, `ECO_FINAL_SWAP=0` the second round, `ECO_ROUTE=1` the first, `ECO_ROUTE=0` the first swaps); fill, final netlist and GDS; hand-off views (GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, each from `6_final.odb`) | on 14 threads (run 19): scan 2 min, tree 14 min, SHIFT hold 1.5 min, routing 48 min, extraction 1 min each, swaps 2 min each; first ECO round's repair 4.5 min and full reroute 31 min; second round's repair 9.5 min, SHIFT list and buffers 3 min, full reroute 31 min; finish 1 min, GDS 0.3 min, views 6.5 min three at a time; final ECO on 3 threads (run 22): slew 2.2 min, skew 12.9 min, SHIFT check 1.5 min; touch-up round on 14 threads (run 49): repeaters 2 min, routing 17 min, extraction and report 3.5 min |
| `make route-image`, `make readme-image`, `make clock-layers` | pictures of the routed wires and of the core clock tree; the placement scaled down for this page (ImageMagick); the trunk and H-tree wires by layer, with a table | about 1 min |
| `make signoff` | rebuilds every stage at 14 threads (`SIGNOFF_THREADS`), then the own checks, the switchover set and `signoff run signoff/dqp.toml` side by side, each with its log in `build/dqp/logs`; fails while sign-off is open or an own check fails | run 27 at 11 threads in a clean clone: 4 h 07 min from start to end, of which about 30 min of sign-off beside the checks and the switchover set (run 25: 4 h 16 min with a trial beside it from the final ECO on; run 23: 3 h 56 min alone) (run 21 at 11 threads: about 4 h of stages alone; run 19 at 14 threads: 3 h and 33 min); run 49 from the touch-up round on, with run 48's stage outputs: 1 h 24 min |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database (pass `CHECK_SPEF=build/dqp/views/dqp_top_SS.spef` for extracted clock figures), the SDC views read back and the Liberty clock arcs traced, and their selftests | about 25 min beside a sign-off run (run 19) |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (figures of run 27),
  and the design review table R1 to R37, with the test or run that covers each finding. The
  interface gives the reset-edge rule, unlisted register bits, answer payloads, counter reads in
  reset, the switch busy bit, the counting rule for peeks, the 2,600-cycle bound's start and the
  400-cycle bound for a returned word (derived in the plan's Refill time: 348 cycles).
- RTL R35 to R37 (e5a87da): round-robin selects on the refill path and the read on offer at
  `mrd` through a core reset; the fairness run and `reset_core` fail before it and pass after it
  at 16 and 24 walkers; all twelve runs pass at both counts (sustained 0.511 at 16, 0.577 at 24,
  on the RTL of 92f0520).
  Mutants at 211ecee: #15 (the scan's wrap on one queue) is caught by the directed run's new
  part; #10 (one bit of the fetch select's round-robin compare) survives and is listed with its
  reasons in the plan's Surviving mutants.
- Sign-off's RTL comparison passes on the current RTL (a8e9e6e: the event status register
  takes the core's reset; synthesis maps register arrays to flops first), in `make ci`, and on
  92f0520's placed database in the CI of 84eda7a.
- R38 (92f0520): the commit a cycle after the refusal, the early read candidate, the handoff
  queue of eight slots and the folded refusal read, with `make check-line-cache`, `make
  check-reorder` (against 64a9890) and `make check-conflict-fold` in `make ci`, the testbench at 16
  and 24 walkers, and the pipeline model (`doc/model.rst`).
- Murphi models of the messages and of the pipeline, rerun after the retire changes (`doc/model.rst`).
- RTL at `WALKERS` = 16 (frozen at 2992184; changes after freeze R25 at 843018c, R26 at 2b34a87
  and R31 at 8061d12, the line cache's D2 decode and the second event register), testbench with
  the reference model (counter reads during traffic checked against the model's bounds), mutants
  28 of 30 and 19 of 20, coverage 99.38% and 99.06% of lines and branches at 8061d12,
  `make check-line-cache` (k-induction against the line cache before R31) and its selftest,
  gate-level simulation (run 27). R34 at a337df0 (the retire read's own address register):
  `make check-reorder` and its selftest, testbench 19 of 19, coverage 3 of 3 items, mutants 28 of
  30 and 19 of 20 (same survivors), gate-level simulation 24 of 24 (run 38).
- Per-mode constraints and the flow from RTL to GDS and views by one `make signoff`.
- Release 1.2 (run 49, 0792258, RTL 92f0520 with the mends of R35 to R38): `SIGNOFF PASS dqp`
  in FAST, SLOW and SHIFT on one routed database; `make signoff` without an error: switchover set
  44 of 44, scan shift (16 chains), four-state reset, the core tree within 350 ps and 80 ps at SS,
  TT and FF in both modes, views, SDC views read back and Liberty clock arcs traced. Not a clean
  build (see Open).
- Release 1.1 (run 27, a789f27, clean clone): `SIGNOFF PASS dqp` in FAST, SLOW and SHIFT on one
  routed database; switchover set 44 of 44 on its netlist; scan shift (16 chains), four-state
  reset, views cross-check, SDC views read back with equal slack and Liberty clock arcs traced.
- The core tree at TT and FF in both modes (runs 21 to 27), with its trunk and H-tree on M6 and M7.
- Wide trunk wires ruled out (run 29): the extraction rules give 160 nm on M6 and M7 the
  resistance of 32 nm, and the kit has no via for it.
- Detailed routing repeats from one input when it runs in a session of its own (run 32); the flow
  now does so.
- Release 1.0 (flow commit 5d07b34, run 19).

Open:

- Release 1.1 is run 27's database alone: run 28, a clean `make signoff` of the same flow and
  RTL, failed FAST setup at SS by 0.19 ps on a different routed block.
- Release 1.2 is not built. Run 38, the clean build of a337df0, fails sign-off on FAST setup at
  SS (-10.8 ps, 22 endpoints, TNS -102.3 ps) and on FF slew (0.3204 ns against 0.32 ns on two
  SE pins of `u_return_crossing.u_skid_gate`). The flow's final ECO read +5.2 ps on the second
  ECO round's extraction, and the same database read -10.8 ps with sign-off's SPEF: the gap is
  the wire delay of one 58-sink net (168.9 against 185.7 ps): the technology LEF gives the cuts
  no resistance, and the flow extracted every via as a short. The flow now sets the platform's
  per-cut values before it extracts (`flow/cut_resistance.tcl`, after run 38), and then reads
  run 38's final block at -10.8 ps as sign-off does; no build has used it yet. Next: a scripted
  ECO on run 38's routed block, or a new clean build, with the corrected extraction.
- Release 1.2 (run 49) is not a clean build: run 46 started clean and was stopped at global
  route and in the final ECO, and continued each time from its kept stage outputs (runs 46, 48);
  the touch-up round was added at 0792258 and run on that block (run 49). A clean `make signoff`
  of 0792258 (about 5.5 h) has not been run, and the touch-up round has been run on one block
  only. The margins of release 1.2 are 1.3 ps of FAST setup at SS, 1.7 ps of core tree skew at SS
  (78.3 ps against 80) and 0.6 ps of slew at FF (0.3194 ns against 0.32 ns on `_100218_/C`).
  A placement region for the queue table made the block worse (run 47).
- In `signoff/pending`: the core tree at SS for release 1.1 (380.1/110.7 ps in FAST); release
  1.2 (run 49) passes it (346.5/78.3 ps in FAST at SS). Run 38 passes it in a clean build (344.2/79.0 ps FAST at SS, 342.5/79.5 SLOW), with
  under 1 ps of skew to spare, but run 38 is not a release.
- Setup margin at global route: every class should reach +24 ps at SS there. In run 40 the
  lookup classes read -9 to -88 ps, the extension tracker -37 ps (its round-robin scan among
  them) and the queue table -53 ps on fitted estimates. The placer keeps each group of 16 queue
  entries together but spreads the groups over 240 um, and each low predecode bit reaches every
  group (run 39). Per-group copies of the three low predecodes took the lookup classes off the
  predecode but made the block worse (run 41). The dequeue's copies alone lift the classes that
  the predecode limits by 18 to 37 ps (run 42), but class d (`write_committed_reg`,
  `write_refused_reg`) is limited by about 200 ps of wire from the table's read to the line
  cache, and it alone failed run 40 after both ECO rounds (-76.7 ps in the second round's view,
  TNS -150 ps). One build per variant cannot rank them: a small change of the netlist moves the
  block by 70 to 150 ps at global route (runs 39, 40, 43 and 44), though one netlist repeats
  exactly.
- Repeatability of a whole clean build: run 45 repeated run 40 exactly through detailed routing
  and the swaps; the ECO rounds, the final ECO and sign-off have not been repeated.
- The sustained rate at the 11-cycle memory contract is 0.511, a 2% margin; the contract bounds
  the multi-cell mix at 50% (`doc/interface.rst`).
- Mutant #94 (the read crossing's reset history, control) survives since before R31 and has no
  better test yet.
