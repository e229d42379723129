# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off.** The RTL, testbench, constraints and the flow through placement are in
place, and CI runs them. Placed FAST timing is 53 ps short, the cell count is twice the plan, and
the routed database, GDS and whole sign-off run are not done yet. See [Open items](#open-items).

![Placed layout](runs/images/place.png)

## Targets and results

Figures from the commits and runs named; the run records are in `runs/`. After run 09 the RTL
changed only in the clock switch (commit b8f5c38: the forced return to FAST under reset, and the
entry flop and lock-up latch of scan chain 15). CI on a clean clone with an
empty HOME passed all 14 steps in 20.0 minutes at commit aae277d. An earlier run on 48a4ee4 gave
the same sign-off figures and failed only the floorplan check, on chain 15's new lock-up latch,
which its tracer now passes.

| target | required | measured | from |
|---|---|---|---|
| burst rate | at least 1.0 dequeue per cycle | 1.000 | testbench `burst`, CI runs on 48a4ee4 and aae277d |
| sustained rate | at least 0.5 dequeue per cycle | 0.548 (testbench controller, 8 `mem_clk` cycles) | testbench `workload`, CI runs on 48a4ee4 and aae277d |
| cached dequeue latency | at most 7 cycles | 6 cycles, asserted on every hit | testbench, every run |
| testbench | every run passes | 12 of 12 | CI runs on 48a4ee4 and aae277d |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | CI runs on 48a4ee4 and aae277d |
| line and branch coverage | 90% (from RTL freeze) | 99.4% of lines, 99.1% of branches | CI runs on 48a4ee4 and aae277d |
| cells | about 50,000 | 101,060 after synthesis (91,457 without buffers and ties), 106,846 placed | runs 08 and 09 |
| `WALKERS` | 12 to 24 | 16 (12 gives 0.465 dequeues per cycle) | run 03 |
| setup at SS, FAST | slack not negative at sign-off; placed WNS at most -44 ps | -53.3 ps placed (TNS -5,670 ps) | run 09, commit 1c17da7 |
| setup at SS, SLOW | slack not negative | +28.6 ps placed | run 09 |
| hold at FF | slack not negative | -16.0 ps placed (no hold repair before the clock tree) | run 09 |
| utilization, outline | 53%, 3:2 | 52.7% at floorplan, 55% after repair; die 268.92 x 179.28 um | run 09 |
| SLVT share | at most 32% | 5.2% | run 09 |
| core tree insertion delay | at most 350 ps | 705 ps at SS, 529 ps at FF in FAST; 817 ps at SS in SLOW (first tree, placement wires) | run 10, commit 1c17da7 |
| core tree skew | at most 80 ps | 305 ps at SS in FAST, 319 ps in SLOW | run 10 |
| switchover simulation | no pulse under 444 ps, no lost state | shortest pulse 444 ps, on the synthesized netlist | CI runs on 48a4ee4 and aae277d, `check-switchover` |
| scan shift | every chain | chain 15 on the synthesized netlist; all 16 chains on a stitched netlist of an earlier RTL | runs 07 and 08 |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | no error | not run: no routed database | |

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
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 25 min on 6 threads (run 09) |
| `make cts`, `make route`, `make finish`, `make views` | scan stitching and clock tree; routing; fill and GDS; hand-off views | the clock tree stage took 6 min (run 10); routing has not finished yet |
| `make signoff` | rebuilds every stage and runs `signoff run signoff/dqp.toml` | hours |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database, and their selftests | minutes |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes and the design review
  table R1 to R22, with the test or run that covers each finding.
- Murphi models of the messages and of the walker, extension and retire pipeline (`make model`,
  both pass in under five minutes each). The pipeline model has not been rerun since the retire
  retry and the read order changed (see `doc/model.rst`).
- Full RTL at `WALKERS` = 16; testbench of 12 runs with the reference model, both throughput
  figures met, mutants and coverage above their bars.
- Per-mode constraints; early sign-off on the synthesized and placed netlists passes its checks.
- Flow through detailed placement with the designed floorplan and power grid, in CI.

Open, each listed in `signoff/pending` with its figure:

- Not signed off. There is no routed database, GDS or whole `signoff run` yet. Scan stitching and
  a first clock tree run on the current netlist (run 10). Global route did not finish on an earlier
  netlist (run 07) and has not been started on this one.
- FAST setup after placement is -53.3 ps, 9 ps beyond the 5% goal for this stage, all on paths
  from the dequeue lookup in D1 (run 09). Hold is not repaired before the clock tree.
- The first clock tree misses the 350 ps insertion and 80 ps skew limits (705 ps and 305 ps at SS
  in FAST, run 10), and setup after it is -197.6 ps. The planned trunk from the output gate is not
  built yet.
- The design has about 101,000 cells against the planned 50,000. The queue table alone is about
  57,000 (design review R20). `WALKERS` cannot close the gap, since 12 walkers miss the sustained
  rate.
- The sustained figure holds at the testbench's 8-cycle memory latency. The memory contract asks
  for 11 cycles, which no run covers (R22). Refill stalls while dequeues flood one bank (R18).
- RTL freeze is not declared, and the outline (268.92 x 179.28 um die from run 09) is not fixed.
- Hand-off views (`make views`) have not been built from a routed database.
