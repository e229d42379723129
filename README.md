# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off.** The last sign-off run is run 18's (flow of commit add4d18, a second
routed ECO round on run 17's routed block; RTL of 843018c): `SIGNOFF FAIL`, 26 checks passed,
failed electrical only on its stale pending row (no pin is over a limit; the row is now removed),
open slack. FAST setup misses by 75.8 ps at SS on 261 of 35,819 endpoints, and hold misses by
0.8 ps at FF on 3 endpoints (0.4 ps in SHIFT on 2). The core clock tree misses 350 ps and 80 ps at
SS and TT. Release 1.0 is not marked.

![Routed layout, run 18](runs/images/route_18.png)

## Targets and results

Figures from run 18 (`runs/18_eco_round2.rst`, sign-off in `runs/signoff.csv` written by `signoff
run --record`) unless a row names another run. Run 18 is run 15's routed block
(`runs/15_closure.rst`) through the threshold-voltage swaps (`runs/16_eco.rst`), the first routed
ECO round (`runs/17_eco_route.rst`), the second round on its extracted block, fill, GDS and views.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | sign-off bench, run 18 |
| sustained rate | at least 0.5 dequeue per cycle | 0.511 at the memory contract's 11 `mem_clk` cycles (0.554 at 8) | sign-off bench, run 18 |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench, gate-level simulation | every run passes | 19 bench items; gate-level simulation of both netlists passes | sign-off, run 18 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off, run 18 |
| line and branch coverage | 90% | 99.37% of lines, 99.06% of branches | RTL of 843018c |
| cells | 100,000 planned (the mission's "about 50,000" was an estimate; `doc/plan.rst`) | 101,573 after synthesis; sign-off's size check passes (91,714 logic cells); 114,669 placed | sign-off, run 18 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative | -75.8 ps, 261 of 35,819 endpoints, TNS -3.14 ns (run 17: -80.1 ps) | sign-off, run 18 |
| setup at SS, SLOW | slack not negative | met | sign-off, run 18 |
| hold, FAST and SLOW | slack not negative | met at SS and TT; -0.8 ps at FF on 3 endpoints (run 17: met) | sign-off, run 18 |
| hold, SHIFT | slack not negative | -0.4 ps at FF on 2 scan inputs; output hold met | sign-off, run 18 |
| utilization, outline | 53%, 3:2 | 57.1% final; core 262.44 x 174.96 um, die 268.92 x 179.28 um (48,212 um2), fixed at RTL freeze | run 18 |
| SLVT share | at most 32% | 11.7% | run 18, `check-physical` |
| core tree insertion delay | at most 350 ps | 491.8 ps at SS, 388.3 ps at TT, 333.4 ps at FF in FAST; 490.0 ps at SS in SLOW (extracted; run 17: 446.3 ps at SS, before the clock gate skew) | run 18, `check-physical` |
| core tree skew | at most 80 ps | 153.3 ps at SS, 114.3 ps at TT, 93.2 ps at FF in FAST; 153.7 ps at SS in SLOW (run 17: 108.7 ps at SS) | run 18, `check-physical` |
| slew, capacitance, port buffers | within Liberty and the kit's limits | pass: no pin over 0.32 ns (worst 0.309 ns; run 17: 35 pins) | sign-off, run 18 |
| switchover simulation | no pulse under 444 ps, no lost state | 44 of 44 cases pass; shortest pulse 444 ps (`doc/switchover.rst`) | run 18, `make switchover` |
| scan shift | every chain | all 16 chains on the final netlist | run 18, `check-scan` |
| four-state reset | no unknown control output | 25 checks pass on the final netlist | run 18, `check-reset-x` |
| routing, DRC, LVS | no error | 0 detailed-route violations; sign-off routing, DRC and LVS pass (the kit has no antenna rules) | sign-off, run 18 |
| static IR drop, power | IR at most 3% per rail | 1.92% on VDD, 1.75% on VSS; power 90.0 mW on the workload (clock 14.2 mW, macros 58.9 mW) | sign-off, run 18 |
| clock slew, port-register skew | 60 ps at TT; 44.4 ps in FAST | 59.5 ps; pass | sign-off, run 18 |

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
place from `$FLOW_HOME`, default `/opt/orfs/flow`). `make model` needs Debian's `rumur`.

## Commands

The test command is `make ci`, which `.ci/run` calls after installing what it needs.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, then the CI flow (synthesis through detailed placement without timing repair, a constraint check per mode, macro and supply check, `signoff run --early` on the placed database, floorplan check and its selftest, the switchover and four-state reset simulations on the synthesized netlist); ends with a count of steps passed and failed | about 25 min |
| `make bench` | the testbench runs (`tb/run.sh`) | about 50 s |
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 22 min on 8 threads (run 13) |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | scan stitching and clock tree with repair; SHIFT hold repair, global and detailed routing; extraction in its own session and threshold-voltage swaps on failing setup paths, then two routed ECO rounds, each with a full reroute (`finish` takes the second; `ECO_ROUTE=1` takes the first, `ECO_ROUTE=0` the swaps); fill, final netlist and GDS; hand-off views (GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, each from `6_final.odb`) | on 8 threads (run 15): scan 2 min, tree 17 min, SHIFT hold 2 min, routing 78 min; runs 16 to 18: extraction 1 to 3 min, swaps 2.5 min, SHIFT list 1.5 min, first ECO round's repair about 8 min and its full reroute 73 min at 6 threads; second round's repair 10 min, SHIFT list and buffers 4.5 min, full reroute 58 min at 8 threads; finish 1.5 min, GDS 0.5 min, views 8 min with `-j 3` |
| `make route-image` | pictures of the routed wires and of the core clock tree | about 1 min |
| `make signoff` | rebuilds every stage at 8 threads, then the own checks, the switchover set and `signoff run signoff/dqp.toml` | about 5 h to GDS (sum of the stage times above) and 32 to 47 min of sign-off (runs 15 to 18, as separate make calls) |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database (pass `CHECK_SPEF=build/dqp/views/dqp_top_SS.spef` for extracted clock figures), the SDC views read back and the Liberty clock arcs traced, and their selftests | about 25 min beside a sign-off run (run 18) |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (figures of run 18),
  and the design review table R1 to R25, with the test or run that covers each finding.
- Murphi models of the messages and of the pipeline, rerun after the retire changes (`doc/model.rst`).
- RTL at `WALKERS` = 16 (frozen at 2992184, one change after freeze, R25 at 843018c), testbench
  with the reference model, mutants and coverage above their bars, gate-level simulation.
- Per-mode constraints and the flow from RTL to GDS and views by make; hold in every mode, routing,
  DRC, LVS, static IR drop, slew and capacitance, clock slew and port-register skew, power,
  crossings and the source checks pass in sign-off (run 18).
- Own checks on the final netlist: switchover set (44 of 44), scan shift (16 chains), four-state
  reset, views cross-check, SDC views read back with equal slack, Liberty clock arcs traced.

Open, each in `signoff/pending` with its figure and cause:

- FAST setup -75.8 ps at SS on 261 endpoints (reorder buffer, line cache, input ports;
  `runs/18_eco_round2.rst`), and hold -0.8 ps at FF on 3 endpoints (-0.4 ps in SHIFT on 2). Four
  attempts: reset distribution and the new tree (run 15), threshold-voltage swaps (run 16), routed
  ECO with a full reroute (run 17), a second routed round with clock gate skew and repair on the
  extracted block (run 18). The worst path now runs through three split buffers of the L flavor
  that the second round put in (184 ps); a swap stage on its block reached -47.1 ps in its session
  and then crashed in OpenSTA, so it is not in the chain.
- The core tree misses 350 ps and 80 ps at SS (491.8/153.3 ps), TT (388.3/114.3 ps) and in skew at
  FF (93.2 ps); three tree attempts in `runs/14_clock_tree.rst`, and 350 ps at SS is out of reach
  from the corner entry (budget 425 ps with derate). Run 18's clock gate skew, which moved the
  response buffer's registers up to 57 ps later for setup, made these figures worse (run 17:
  446.3/108.7 ps at SS).
- Utilization 57.1% against 53% within 2 points of our physical script.
- The sustained rate at the 11-cycle memory contract is 0.511, a 2% margin; the contract bounds the
  multi-cell mix at 50% (`doc/interface.rst`).
- Release 1.0 is not marked: closure has not ended, and run 18's figures come from
  separate make calls on run 17's block, not from one `make signoff` on a clean checkout.
