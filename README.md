# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off from a clean checkout; release 1.1 not marked.** The latest complete
build is run 25 (`runs/25_release.rst`): one `make signoff SIGNOFF_THREADS=11` of 92fe3b9 in a
fresh clone, 4 h 16 min. It ends `SIGNOFF FAIL dqp (not signed off): 26 passed; failed:
electrical`: slew 0.325 ns against 0.32 ns at FF on 24 pins, all on one net of 103 sinks whose
slew is its wire's; everything else in sign-off passes, FAST setup included (+0.3 ps at SS, the
first clean build to meet it). The second ECO round's slew step had read that net at 280.9 ps,
under its 288 ps target, and the round's full reroute took it to 328.7 ps. Measured on run 25,
that reroute moves the FF slew of nets of 32 sinks or more by up to 1.28 times (median 0.97) and
of smaller nets by up to 1.09, so the round now repairs nets of 32 sinks or more to 240 ps
(ff8de55). Trial 1 (`runs/26_wide_slew.rst`) ran that round and the final ECO on run 25's
first-round block in a working copy (not a clean build): the layout checks of sign-off pass
(`SIGNOFF PARTIAL dqp: 6 passed` with `--only slack,electrical,clocks,routing,parasitics,corners`;
FAST setup +0.4 ps at SS, worst slew 0.304 ns at SS and 0.2867 ns at FF, hold 3.2 ps at FF); the
other checks, the views and the own checks were not run on it. The
pending rows for slack and electrical stay out of `signoff/pending` (sign-off fails a row under
which nothing fails); electrical stays open here with run 25's figures until a clean build meets
it. Detailed routing at 11 threads does not repeat (runs 21, 23 and 25 from identical guides), so
each clean build gives another routed block. Runs 22 and 24 (final ECO stages on the blocks of
runs 21 and 23 in working copies, not clean builds) signed off: `SIGNOFF PASS dqp`. Our physical
check fails on the core clock tree at SS only (run 25: 365.1 ps and 96.1 ps against 350 ps and
80 ps; TT and FF pass). The last release remains 1.0 (run 19, flow 5d07b34).

![Placed block of run 19](runs/images/place_19.png)

Placement of run 19 (`make readme-image`): the 12 SRAM macros on the north and south edges and
the cell density between them. The routed wires of run 21 are in `runs/images/route_21.png`, and
its clock tree's trunk and H-tree wires by layer in `runs/images/tree_layers_21.png`; the routed
wires of run 23 in `runs/images/route_23.png`, those of run 24's variant B (run 23's
first-round block with the ECO stages of b96c769) in `runs/images/route_24.png`, those of run 25
in `runs/images/route_25.png`, and those of trial 1 (run 26) in `runs/images/route_26.png`.

## Targets and results

Figures from run 25 (`runs/25_release.rst`, sign-off in `runs/signoff.csv` written by `signoff
run --record`), the clean-checkout build of 92fe3b9, unless a row names another run. Runs 22 and
24 are final ECO stages on the blocks of runs 21 and 23 in working copies, whose sign-off passed;
their figures stand beside run 25's where they differ.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | sign-off bench, runs 21 to 25 |
| sustained rate | at least 0.5 dequeue per cycle | 0.511 at the memory contract's 11 `mem_clk` cycles (0.554 at 8) | sign-off bench, runs 21 to 25 (0.554: `doc/plan.rst`, RTL 2992184 and 843018c) |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench, gate-level simulation | every run passes | 19 bench items; gate-level simulation of both netlists passes | sign-off, runs 21 to 25 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off, runs 21 to 25 |
| line and branch coverage | 90% | 99.37% of lines, 99.06% of branches | sign-off, runs 21 to 25 |
| cells | 100,000 planned (the mission's "about 50,000" was an estimate; `doc/plan.rst`) | 101,667 after synthesis; sign-off's size check passes (91,806 logic cells); 116,850 placed (run 23: 116,840) | sign-off, run 25 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative | met, +0.3 ps (run 23: -1.3 ps on 4 endpoints; runs 22 and 24: +1.9 ps; run 19: -28.9 ps on 146) | sign-off, run 25 |
| setup at SS, SLOW | slack not negative | met, 79.1 ps | sign-off, run 25 |
| hold, FAST and SLOW | slack not negative | met at SS, TT and FF, worst 4.9 ps at FF | sign-off, run 25 |
| hold, SHIFT | slack not negative | met, worst 3.1 ps at SS, 4.9 ps at FF | sign-off, run 25 |
| utilization, outline | 53%, 3:2, fixed at RTL freeze | held at placement by `check-floorplan`; 58.1% final, of which the tree adds 1.1 points, repair buffers 3.9, hold buffers 1.0 and taps 0.5; core 262.44 x 174.96 um, die 268.92 x 179.28 um | runs 21 to 25, `check-physical` |
| SLVT share | at most 32% | 11.0% | runs 21 to 25, `check-physical` |
| core tree insertion delay | at most 350 ps | 365.1 ps at SS, 294.3 ps at TT, 258.6 ps at FF in FAST; 363.4 ps at SS in SLOW (extracted, with the 5% derate; 347.7 ps at SS without it; runs 21 and 22: 363.3 ps; run 19: 490.6 ps); in `signoff/pending` | run 25, `check-physical` |
| core tree skew | at most 80 ps | 96.1 ps at SS, 79.4 ps at TT, 71.8 ps at FF in FAST; 96.6 ps at SS in SLOW (64.6 ps at SS without the derate; runs 21 and 22: 94.0 ps; run 19: 152.9 ps); in `signoff/pending` | run 25, `check-physical` |
| slew, capacitance, port buffers | within Liberty and the kit's limits | **missed**: slew 0.325 ns at FF on 24 pins of one 103-sink net whose slew is its wire's; met at SS (0.3104 ns) and TT (0.3064 ns); capacitance and port buffers met (run 24's variant B: 0.3104 ns, none over; run 22: 0.3193 ns, none over); open (row out of `signoff/pending`, see status) | sign-off, run 25 |
| switchover simulation | no pulse under 444 ps, no lost state | 44 of 44 cases pass; shortest pulse 444 ps (`doc/switchover.rst`) | run 25, `make switchover` |
| scan shift | every chain | all 16 chains on the final netlist | run 25, `check-scan` |
| four-state reset | no unknown control output | 30 checks pass on the final netlist | run 25, `check-reset-x` |
| routing, DRC, LVS | no error | 0 detailed-route violations; sign-off routing, DRC and LVS pass (the kit has no antenna rules) | sign-off, runs 21 to 25 |
| static IR drop, power | IR at most 3% per rail | 1.91% on VDD, 1.74% on VSS; power 90.5 mW on the workload (clock 13.7 mW, macros 58.9 mW) | sign-off, run 25 |
| clock slew, port-register skew | 60 ps at TT; 44.4 ps in FAST | 59.1 ps; 19.3 ps | sign-off, run 25 |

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
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | scan stitching and clock tree with repair; SHIFT hold repair, global and detailed routing; extraction in its own session and threshold-voltage swaps on failing setup paths, then two routed ECO rounds, each with a full reroute (the second round repairs the test enable slew in a session of FF alone first, nets of 32 sinks or more to 240 ps and the others to 288 ps), swaps again on the second round's extracted block, and the final ECO by flavor swaps alone, one corner a session (`flow/eco_final.tcl`: drivers of nets near the slew limit at FF, SS and TT; useful skew on clock buffers and registers at SS, with hold at FF and TT and clock slew at TT read by sessions of those corners; SHIFT hold check) (`finish` takes these; `ECO_FINAL=0` takes the swaps before the final ECO, `ECO_FINAL_SWAP=0` the second round, `ECO_ROUTE=1` the first, `ECO_ROUTE=0` the first swaps); fill, final netlist and GDS; hand-off views (GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, each from `6_final.odb`) | on 14 threads (run 19): scan 2 min, tree 14 min, SHIFT hold 1.5 min, routing 48 min, extraction 1 min each, swaps 2 min each; first ECO round's repair 4.5 min and full reroute 31 min; second round's repair 9.5 min, SHIFT list and buffers 3 min, full reroute 31 min; finish 1 min, GDS 0.3 min, views 6.5 min three at a time; final ECO on 3 threads (run 22): slew 2.2 min, skew 12.9 min, SHIFT check 1.5 min |
| `make route-image`, `make readme-image`, `make clock-layers` | pictures of the routed wires and of the core clock tree; the placement scaled down for this page (ImageMagick); the trunk and H-tree wires by layer, with a table | about 1 min |
| `make signoff` | rebuilds every stage at 14 threads (`SIGNOFF_THREADS`), then the own checks, the switchover set and `signoff run signoff/dqp.toml` side by side, each with its log in `build/dqp/logs`; fails while sign-off is open or an own check fails | run 25 at 11 threads in a clean clone: 4 h 16 min from start to end, of which about 42 min of sign-off beside the checks and the switchover set, with a trial beside it from the final ECO on (run 23: 3 h 56 min alone) (run 21 at 11 threads: about 4 h of stages alone; run 19 at 14 threads: 3 h and 33 min) |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database (pass `CHECK_SPEF=build/dqp/views/dqp_top_SS.spef` for extracted clock figures), the SDC views read back and the Liberty clock arcs traced, and their selftests | about 25 min beside a sign-off run (run 19) |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (figures of run 25),
  and the design review table R1 to R28, with the test or run that covers each finding.
- Murphi models of the messages and of the pipeline, rerun after the retire changes (`doc/model.rst`).
- RTL at `WALKERS` = 16 (frozen at 2992184; changes after freeze R25 at 843018c and R26 at
  2b34a87, which took `rsp_ready` off the response buffer's clock gates), testbench with the
  reference model, mutants and coverage above their bars, gate-level simulation.
- Per-mode constraints and the flow from RTL to GDS and views by one `make signoff` (run 25 in a
  clean clone). In run 25's sign-off, setup and hold in every mode and corner, capacitance,
  routing, DRC, LVS, static IR drop, clock slew and port-register skew, power, crossings and the
  source checks pass; slew at FF does not (Open, below). Every check passed in the sign-off of
  runs 22 and 24 (final ECO stages on the blocks of runs 21 and 23, not clean builds).
- The core tree at TT and FF in both modes (runs 21 to 25), with its trunk and H-tree on M6 and M7.
- Own checks on the final netlist: switchover set (44 of 44), scan shift (16 chains), four-state
  reset, views cross-check, SDC views read back with equal slack, Liberty clock arcs traced (runs
  22 to 25).
- Release 1.0 (flow commit 5d07b34, run 19).

Open:

- Release 1.1. The clean-checkout `make signoff` of 92fe3b9 (run 25) ends SIGNOFF FAIL on one
  miss (its row is out of `signoff/pending`; see the status above): slew 0.325 ns at FF on 24 pins
  of `net44495`, 103 AND and NAND inputs within 20 x 13 um behind a BUFx16f, which the second
  round's full reroute moved from 280.9 ps to 328.7 ps; the final ECO's flavor swap on its driver
  takes off only 3.7 ps, since the slew is the wire's. ff8de55 repairs nets of 32 sinks or more to
  240 ps in that round; trial 1 (`runs/26_wide_slew.rst`, run 25's first-round block in a working
  copy) meets slew with it (0.2867 ns at FF) and setup (+0.4 ps), in a partial sign-off of six
  checks. Next: one clean `make signoff` of the current flow (about 4 h at 11 threads,
  alone on the machine). Routing does not repeat from one clean build to the next, so a clean
  build can still end on another block with a miss that these trials did not meet; the first
  ECO round's repair and the routing stages before it still read FF with SS loaded first.
- In `signoff/pending`: the core tree misses 350 ps and 80 ps at SS only (run 25: 365.1/96.1 ps in
  FAST, 347.7/64.6 ps without the derate; runs 21 and 22: 363.3/94.0 ps, 346.0/62.5 ps without the
  derate); the fourth attempt (runs 20 and 21) took it from 490.6/152.9 ps. The tap and local
  levels' spread is most of the skew beyond the derate. The tree's own budget in the plan was
  already 8 ps over the cap at minimum width (design review R27); 160 nm wires were not tried.
  Skew at TT is 79.4 ps in FAST and 79.8 ps in SLOW in run 25, within 0.6 ps of its limit.
- The sustained rate at the 11-cycle memory contract is 0.511, a 2% margin; the contract bounds the
  multi-cell mix at 50% (`doc/interface.rst`).
- The second routed ECO round's full reroute moves slew and setup from what its repair saw (setup
  by up to about 30 ps in run 21; the FF slew of nets of 32 sinks or more by up to 1.28 times in run
  25); the final ECO absorbs setup by swaps on the routed block rather than at its cause, and
  swaps cannot reach a slew that is the wire's. The second round's FF slew step reads the nets that
  it makes with no estimated parasitics (EST-0027); it keeps them short (at most 16 sinks within
  10 um behind a BUFx6f).
