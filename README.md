# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off. Release 1.0** is flow commit 5d07b34 (RTL of 843018c), built by
`make signoff` in a clean clone as run 19 (`runs/19_release.rst`; the command was started at
c7c585f and restarted at 5d07b34 from the second ECO round's extraction; the earlier stages'
inputs differ only in a swap-script parameter whose default is unchanged): `SIGNOFF OPEN`, 26 checks
passed, open slack. FAST setup misses by 28.9 ps at SS on 146 of 35,819 endpoints. Hold, SLOW
setup, electrical, clocks, IR drop, power, routing, DRC and LVS pass. Our physical script fails on
the core clock tree (490.6 ps and 152.9 ps at SS against 350 ps and 80 ps) and on utilization.
Every miss stands in `signoff/pending` with the attempts made on it. The hand-off views and the
switchover result come from the same database.

![Placed block of run 19](runs/images/place_19.png)

Placement of run 19 (`make readme-image`): the 12 SRAM macros on the north and south edges and
the cell density between them. The routed wires are in `runs/images/route_19.png`.

## Targets and results

Figures from run 19 (`runs/19_release.rst`, sign-off in `runs/signoff.csv` written by `signoff
run --record`) unless a row names another run. Run 19 rebuilt every stage from the RTL with
`make signoff`: placement, clock tree and routing, threshold-voltage swaps, two routed ECO rounds
with a full reroute each, swaps on the second round's extracted block, fill, GDS and views.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | sign-off bench, run 19 |
| sustained rate | at least 0.5 dequeue per cycle | 0.511 at the memory contract's 11 `mem_clk` cycles (0.554 at 8) | sign-off bench, run 19 (0.554: `doc/plan.rst`, RTL 2992184 and 843018c) |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench, gate-level simulation | every run passes | 19 bench items; gate-level simulation of both netlists passes | sign-off, run 19 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off, run 19 |
| line and branch coverage | 90% | 99.37% of lines, 99.06% of branches | RTL of 843018c |
| cells | 100,000 planned (the mission's "about 50,000" was an estimate; `doc/plan.rst`) | 101,573 after synthesis; sign-off's size check passes (91,714 logic cells); 115,926 placed | sign-off, run 19 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative | -28.9 ps, 146 of 35,819 endpoints, TNS -1.36 ns (run 18: -75.8 ps) | sign-off, run 19 |
| setup at SS, SLOW | slack not negative | met, 43.1 ps | sign-off, run 19 |
| hold, FAST and SLOW | slack not negative | met at SS, TT and FF, worst 5.3 ps at FF (run 18: -0.8 ps) | sign-off, run 19 |
| hold, SHIFT | slack not negative | met, worst 3.6 ps at FF on `scan_out[15]`, 5.3 ps on registers | sign-off, run 19 |
| utilization, outline | 53%, 3:2 | 57.3% final; core 262.44 x 174.96 um, die 268.92 x 179.28 um (48,212 um2), fixed at RTL freeze | run 19 |
| SLVT share | at most 32% | 11.6% | run 19, `check-physical` |
| core tree insertion delay | at most 350 ps | 490.6 ps at SS, 387.1 ps at TT, 332.2 ps at FF in FAST; 488.8 ps at SS in SLOW (extracted; run 17: 446.3 ps at SS, before the clock gate skew) | run 19, `check-physical` |
| core tree skew | at most 80 ps | 152.9 ps at SS, 113.8 ps at TT, 92.7 ps at FF in FAST; 153.4 ps at SS in SLOW (run 17: 108.7 ps at SS) | run 19, `check-physical` |
| slew, capacitance, port buffers | within Liberty and the kit's limits | pass: no pin over 0.32 ns (worst 0.315 ns at FF) | sign-off, run 19 |
| switchover simulation | no pulse under 444 ps, no lost state | 44 of 44 cases pass; shortest pulse 444 ps (`doc/switchover.rst`) | run 19, `make switchover` |
| scan shift | every chain | all 16 chains on the final netlist | run 19, `check-scan` |
| four-state reset | no unknown control output | 25 checks pass on the final netlist | run 19, `check-reset-x` |
| routing, DRC, LVS | no error | 0 detailed-route violations; sign-off routing, DRC and LVS pass (the kit has no antenna rules) | sign-off, run 19 |
| static IR drop, power | IR at most 3% per rail | 1.92% on VDD, 1.75% on VSS; power 90.0 mW on the workload (clock 14.2 mW, macros 58.9 mW) | sign-off, run 19 |
| clock slew, port-register skew | 60 ps at TT; 44.4 ps in FAST | 59.4 ps; 35.1 ps | sign-off, run 19 |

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
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 18 min on 14 threads (run 19) |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | scan stitching and clock tree with repair; SHIFT hold repair, global and detailed routing; extraction in its own session and threshold-voltage swaps on failing setup paths, then two routed ECO rounds, each with a full reroute, and swaps again on the second round's extracted block (`finish` takes these; `ECO_FINAL_SWAP=0` takes the second round, `ECO_ROUTE=1` the first, `ECO_ROUTE=0` the first swaps); fill, final netlist and GDS; hand-off views (GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, each from `6_final.odb`) | on 14 threads (run 19): scan 2 min, tree 14 min, SHIFT hold 1.5 min, routing 48 min, extraction 1 min each, swaps 2 min each; first ECO round's repair 4.5 min and full reroute 31 min; second round's repair 9.5 min, SHIFT list and buffers 3 min, full reroute 31 min; finish 1 min, GDS 0.3 min, views 6.5 min three at a time |
| `make route-image`, `make readme-image` | pictures of the routed wires and of the core clock tree; the placement scaled down for this page (ImageMagick) | about 1 min |
| `make signoff` | rebuilds every stage at 14 threads (`SIGNOFF_THREADS`), then the own checks, the switchover set and `signoff run signoff/dqp.toml` side by side, each with its log in `build/dqp/logs`; fails while sign-off is open or an own check fails | run 19: about 3 h of stages to the views (sum of the stage times), then 33 min of sign-off beside the checks (24 min) and the switchover set (15 min) |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database (pass `CHECK_SPEF=build/dqp/views/dqp_top_SS.spef` for extracted clock figures), the SDC views read back and the Liberty clock arcs traced, and their selftests | about 25 min beside a sign-off run (run 19) |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (figures of run 19),
  and the design review table R1 to R25, with the test or run that covers each finding.
- Murphi models of the messages and of the pipeline, rerun after the retire changes (`doc/model.rst`).
- RTL at `WALKERS` = 16 (frozen at 2992184, one change after freeze, R25 at 843018c), testbench
  with the reference model, mutants and coverage above their bars, gate-level simulation.
- Per-mode constraints and the flow from RTL to GDS and views by one `make signoff`; hold in every
  mode, SLOW setup, routing, DRC, LVS, static IR drop, slew and capacitance, clock slew and
  port-register skew, power, crossings and the source checks pass in sign-off (run 19).
- Own checks on the final netlist: switchover set (44 of 44), scan shift (16 chains), four-state
  reset, views cross-check, SDC views read back with equal slack, Liberty clock arcs traced.
- Release 1.0 (flow commit 5d07b34, run 19), with the misses below.

Open, each in `signoff/pending` with its figure and cause:

- FAST setup -28.9 ps at SS on 146 endpoints (line cache from the command intake's lookup 42,
  reorder buffer to the extension tracker 18, input port `rsp_ready` 86; `runs/19_release.rst`).
  Five attempts: reset distribution and the new tree (run 15, -107.7 ps), threshold-voltage swaps
  (run 16, -90.9 ps), routed ECO with a full reroute (run 17, -80.1 ps), a second routed round
  with clock gate skew and repair on the extracted block (run 18, -75.8 ps), and swaps on that
  round's extracted block (run 19, -28.9 ps). The worst path is all SLVT, and the tree clocks its
  launch register 69 ps later than its capture register, because one H-tree branch is slower than
  the other at every level; balancing the branches by measured delay is the next fix.
- The core tree misses 350 ps and 80 ps at SS (490.6/152.9 ps), TT (387.1/113.8 ps) and in skew at
  FF (92.7 ps); three tree attempts in `runs/14_clock_tree.rst`, and 350 ps at SS is out of reach
  from the corner entry (budget 425 ps with derate). The clock gate skew of the second ECO round,
  which moves the response buffer's registers up to 57 ps later for setup, made these figures
  worse (run 17: 446.3/108.7 ps at SS).
- Utilization 57.3% against 53% within 2 points of our physical script (2,065 hold buffers in the
  second ECO round).
- The sustained rate at the 11-cycle memory contract is 0.511, a 2% margin; the contract bounds the
  multi-cell mix at 50% (`doc/interface.rst`).
