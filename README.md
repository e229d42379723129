# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off from a clean checkout; release 1.1 not marked.** The latest complete
build is run 23 (`runs/23_release.rst`): one `make signoff SIGNOFF_THREADS=11` of 0c655a6 in a
fresh clone, alone on the machine, 3 h 56 min. It ends `SIGNOFF FAIL dqp (not signed off): 25
passed; failed: slack, electrical`: FAST setup -1.3 ps at SS on 4 of 35,992 endpoints, and slew
0.3322 ns against 0.32 ns at FF on 30 pins; everything else in sign-off passes. Both misses come
from readings in sessions with several corners loaded: there the first corner reads as sign-off
does and the others do not (run 23's block, SS first: 290.9 ps of slew at FF where FF alone and
sign-off read 332.2 ps; hold at FF 5.1 ps against 6.4). Run 24 (`runs/24_one_corner.rst`) moved
the ECO stages onto sessions of one corner: the final ECO reads setup at SS alone and asks
sessions of FF alone and TT alone for hold and clock slew after each swap (a95d9cf), and the
second ECO round repairs the test enable slew in a session of FF alone before its reroute
(b96c769). On run 23's first-round block (a working copy, stages 5_8 to 5_11 only, not a clean
build) that flow ends with FAST setup +1.9 ps at SS, hold 5.5 ps at FF and no pin over the slew
target but a tie net's, and its sign-off passes (`SIGNOFF PASS dqp: 28 passed`, worst slew 0.3104
ns) with the own checks as in run 23 (physical fails at SS only). A clean-checkout `make signoff` of 15a2e7e (run 24) was
stopped in its first detailed route after a trial showed that its second round (a fanout bound,
since dropped) left SE pins at up to 377 ps. The pending rows for slack and electrical are out of
`signoff/pending` (sign-off fails a row under which nothing fails); both stay open here with run
23's figures until a clean build meets them. Detailed routing at 11 threads does not repeat (run
23 against run 21, from identical guides), so each clean build gives another routed block. Run 22
(`runs/22_final_eco.rst`), the earlier final ECO on run 21's routed block (not a clean checkout),
signed off: `SIGNOFF PASS dqp: 27 passed`. Our physical check fails on the core clock tree at SS
only (run 23: 366.8 ps and 97.7 ps against 350 ps and 80 ps; TT and FF pass). The last release
remains 1.0 (run 19, flow 5d07b34).

![Placed block of run 19](runs/images/place_19.png)

Placement of run 19 (`make readme-image`): the 12 SRAM macros on the north and south edges and
the cell density between them. The routed wires of run 21 are in `runs/images/route_21.png`, and
its clock tree's trunk and H-tree wires by layer in `runs/images/tree_layers_21.png`; the routed
wires of run 23 in `runs/images/route_23.png`, and those of run 24's variant B (run 23's
first-round block with the current ECO stages) in `runs/images/route_24.png`.

## Targets and results

Figures from run 23 (`runs/23_release.rst`, sign-off in `runs/signoff.csv` written by `signoff
run --record`), the clean-checkout build of the current flow, unless a row names another run.
Run 22 (`runs/22_final_eco.rst`) is the same final ECO on run 21's routed block, whose sign-off
passed; its figures stand beside run 23's where they differ.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | sign-off bench, runs 21 to 23 |
| sustained rate | at least 0.5 dequeue per cycle | 0.511 at the memory contract's 11 `mem_clk` cycles (0.554 at 8) | sign-off bench, runs 21 to 23 (0.554: `doc/plan.rst`, RTL 2992184 and 843018c) |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench, gate-level simulation | every run passes | 19 bench items; gate-level simulation of both netlists passes | sign-off, runs 21 to 23 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off, runs 21 to 23 |
| line and branch coverage | 90% | 99.37% of lines, 99.06% of branches | sign-off, runs 21 to 23 |
| cells | 100,000 planned (the mission's "about 50,000" was an estimate; `doc/plan.rst`) | 101,667 after synthesis; sign-off's size check passes (91,806 logic cells); 116,840 placed (runs 21 and 22: 116,824) | sign-off, run 23 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative | **missed**, -1.3 ps on 4 of 35,992 endpoints, TNS -2.9 ps (run 24's variant B on run 23's first-round block, not a clean build: +1.9 ps; run 22 on run 21's block: +1.9 ps; run 21: -19.7 ps on 33 endpoints; run 19: -28.9 ps on 146); open (row out of `signoff/pending`, see status) | sign-off, run 23 |
| setup at SS, SLOW | slack not negative | met, 79.2 ps (run 22: 80.4 ps) | sign-off, run 23 |
| hold, FAST and SLOW | slack not negative | met at SS, TT and FF, worst 6.4 ps at FF (run 22: 7.2 ps) | sign-off, run 23 |
| hold, SHIFT | slack not negative | met, worst 2.9 ps at SS, 5.0 ps at FF (run 22: 4.4 ps at FF) | sign-off, run 23 |
| utilization, outline | 53%, 3:2, fixed at RTL freeze | held at placement by `check-floorplan`; 58.1% final, of which the tree adds 1.1 points, repair buffers 3.9, hold buffers 1.0 and taps 0.5; core 262.44 x 174.96 um, die 268.92 x 179.28 um | runs 21 and 23, `check-physical` |
| SLVT share | at most 32% | 11.0% | runs 21 and 23, `check-physical` |
| core tree insertion delay | at most 350 ps | 366.8 ps at SS, 293.4 ps at TT, 257.6 ps at FF in FAST; 365.1 ps at SS in SLOW (extracted, with the 5% derate; 349.3 ps at SS without it; runs 21 and 22: 363.3 ps; run 19: 490.6 ps); in `signoff/pending` | run 23, `check-physical` |
| core tree skew | at most 80 ps | 97.7 ps at SS, 78.4 ps at TT, 70.7 ps at FF in FAST; 98.2 ps at SS in SLOW (66.1 ps at SS without the derate; runs 21 and 22: 94.0 ps; run 19: 152.9 ps); in `signoff/pending` | run 23, `check-physical` |
| slew, capacitance, port buffers | within Liberty and the kit's limits | **missed**: slew 0.3322 ns at FF on 30 pins (a test net whose slew is its wire's, and clock gate SE pins); met at SS and TT; capacitance and port buffers met (run 24's variant B, not a clean build: 0.3104 ns, none over; run 22: 0.3193 ns, none over); open (row out of `signoff/pending`, see status) | sign-off, run 23 |
| switchover simulation | no pulse under 444 ps, no lost state | 44 of 44 cases pass; shortest pulse 444 ps (`doc/switchover.rst`) | run 23, `make switchover` |
| scan shift | every chain | all 16 chains on the final netlist | run 23, `check-scan` |
| four-state reset | no unknown control output | 30 checks pass on the final netlist | run 23, `check-reset-x` |
| routing, DRC, LVS | no error | 0 detailed-route violations; sign-off routing, DRC and LVS pass (the kit has no antenna rules) | sign-off, runs 21 to 23 |
| static IR drop, power | IR at most 3% per rail | 1.91% on VDD, 1.74% on VSS; power 90.5 mW on the workload (clock 13.6 mW, macros 58.9 mW) | sign-off, run 23 |
| clock slew, port-register skew | 60 ps at TT; 44.4 ps in FAST | 59.1 ps; 19.4 ps (run 22: 59.0 ps; 19.8 ps) | sign-off, run 23 |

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
| `scripts/`, `tests/` | the project's own checks (switchover and scan shift simulations, four-state reset check, physical targets, floorplan check) and their bad inputs |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, then the CI flow (synthesis through detailed placement without timing repair, a constraint check per mode, macro and supply check, `signoff run --early` on the placed database, floorplan check and its selftest, the switchover and four-state reset simulations on the synthesized netlist); ends with a count of steps passed and failed | about 25 min |
| `make bench` | the testbench runs (`tb/run.sh`) | about 50 s |
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 18 min on 14 threads (run 19), 19 min on 11 (run 21) |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | scan stitching and clock tree with repair; SHIFT hold repair, global and detailed routing; extraction in its own session and threshold-voltage swaps on failing setup paths, then two routed ECO rounds, each with a full reroute (the second round repairs the test enable slew in a session of FF alone first), swaps again on the second round's extracted block, and the final ECO by flavor swaps alone, one corner a session (`flow/eco_final.tcl`: drivers of nets near the slew limit at FF, SS and TT; useful skew on clock buffers and registers at SS, with hold at FF and TT and clock slew at TT read by sessions of those corners; SHIFT hold check) (`finish` takes these; `ECO_FINAL=0` takes the swaps before the final ECO, `ECO_FINAL_SWAP=0` the second round, `ECO_ROUTE=1` the first, `ECO_ROUTE=0` the first swaps); fill, final netlist and GDS; hand-off views (GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, each from `6_final.odb`) | on 14 threads (run 19): scan 2 min, tree 14 min, SHIFT hold 1.5 min, routing 48 min, extraction 1 min each, swaps 2 min each; first ECO round's repair 4.5 min and full reroute 31 min; second round's repair 9.5 min, SHIFT list and buffers 3 min, full reroute 31 min; finish 1 min, GDS 0.3 min, views 6.5 min three at a time; final ECO on 3 threads (run 22): slew 2.2 min, skew 12.9 min, SHIFT check 1.5 min |
| `make route-image`, `make readme-image`, `make clock-layers` | pictures of the routed wires and of the core clock tree; the placement scaled down for this page (ImageMagick); the trunk and H-tree wires by layer, with a table | about 1 min |
| `make signoff` | rebuilds every stage at 14 threads (`SIGNOFF_THREADS`), then the own checks, the switchover set and `signoff run signoff/dqp.toml` side by side, each with its log in `build/dqp/logs`; fails while sign-off is open or an own check fails | run 23 at 11 threads in a clean clone: 3 h 56 min from start to end, of which about 30 min of sign-off beside the checks and the switchover set (run 21 at 11 threads: about 4 h of stages alone; run 19 at 14 threads: 3 h and 33 min) |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database (pass `CHECK_SPEF=build/dqp/views/dqp_top_SS.spef` for extracted clock figures), the SDC views read back and the Liberty clock arcs traced, and their selftests | about 25 min beside a sign-off run (run 19) |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (figures of runs 21 and
  22), and the design review table R1 to R28, with the test or run that covers each finding.
- Murphi models of the messages and of the pipeline, rerun after the retire changes (`doc/model.rst`).
- RTL at `WALKERS` = 16 (frozen at 2992184; changes after freeze R25 at 843018c and R26 at
  2b34a87, which took `rsp_ready` off the response buffer's clock gates), testbench with the
  reference model, mutants and coverage above their bars, gate-level simulation.
- Per-mode constraints and the flow from RTL to GDS and views by one `make signoff` (run 23 in a
  clean clone). In run 23's sign-off SLOW setup, hold in every mode, capacitance, routing, DRC,
  LVS, static IR drop, clock slew and port-register skew, power, crossings and the source checks
  pass; FAST setup and slew at FF do not (Open, below). Every check passed in the sign-off of run
  22's database (run 21's block with the final ECO, not a clean build).
- The core tree at TT and FF in both modes (runs 21 to 23), with its trunk and H-tree on M6 and M7.
- Own checks on the final netlist: switchover set (44 of 44), scan shift (16 chains), four-state
  reset, views cross-check, SDC views read back with equal slack, Liberty clock arcs traced (runs 22
  and 23).
- Release 1.0 (flow commit 5d07b34, run 19).

Open:

- Release 1.1. The clean-checkout `make signoff` of 0c655a6 (run 23) ends SIGNOFF FAIL on two
  small misses (their rows are out of `signoff/pending`; see the status above): FAST setup -1.3 ps
  at SS on 4 endpoints, and slew 0.3322 ns at FF on 30 pins, 22 of them on a net that the second
  round's slew repair made and read on estimates (84 ps on the placement estimate, 332.2 ps
  extracted after the reroute), whose slew is its wire's. The flow now reads one corner a session
  in the final ECO and in the second round's slew repair (run 24, `runs/24_one_corner.rst`); on
  run 23's first-round block it meets both (`SIGNOFF PASS`, FAST setup +1.9 ps, worst slew 0.3104
  ns; a working copy, not a clean build). Next: one clean `make signoff` of the
  current flow (about 4 h at 11 threads, alone on the machine). Routing does not repeat from one
  clean build to the next, so a clean build can still end on another block with a miss that these
  trials did not meet; the first ECO round's repair and the routing stages before it still read FF
  with SS loaded first.
- In `signoff/pending`: the core tree misses 350 ps and 80 ps at SS only (run 23: 366.8/97.7 ps in
  FAST, 349.3/66.1 ps without the derate; runs 21 and 22: 363.3/94.0 ps, 346.0/62.5 ps without the
  derate); the fourth attempt (runs 20 and 21) took it
  from 490.6/152.9 ps. The tap and local levels' spread is most of the skew beyond the derate. The
  tree's own budget in the plan was already 8 ps over the cap at minimum width (design review R27);
  160 nm wires were not tried.
- The sustained rate at the 11-cycle memory contract is 0.511, a 2% margin; the contract bounds the
  multi-cell mix at 50% (`doc/interface.rst`).
- The second routed ECO round's full reroute moves slew and setup by up to about 30 ps from what
  its repair saw (run 21: -21.6 ps before the repair, +8.3 ps on its estimates, where the nets that it changed had no estimated parasitics (EST-0027), -25.5 ps routed);
  the final ECO absorbs this by swaps on the routed block rather than at its cause. The second
  round's FF slew step reads the nets that it makes with no estimated parasitics as well (EST-0027);
  it keeps them short (at most 16 sinks within 10 um behind a BUFx6f), and only its one trial
  (run 24, variant B) shows them under the limit after the reroute.
