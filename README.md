# Lionrock-DQP

Lionrock-DQP is the egress dequeue prefetcher of one slice of a router traffic manager. It keeps
the next four list words of each of 256 queues in on-chip SRAM banks, so that the scheduler can
dequeue a packet every cycle, and walks the queues' linked lists in external DRAM to refill them.
The block is one flat level (`dqp`, top module `dqp_top`) in ASAP7 with 12 SRAM macros. It runs
at 1.125 GHz in mode FAST and 0.75 GHz in mode SLOW on one layout, with scan in mode SHIFT.

**Status: not signed off.** The RTL, testbench, constraints and the flow through placement are in
place. Timing at placement is far from closed, the cell count is twice the plan, and the routed
database, GDS and full sign-off run are not done yet. See [Open items](#open-items).

![Placed layout](runs/images/place.png)

## Targets and results

FIGURES_TABLE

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

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, then the CI flow (synthesis through detailed placement without timing repair, a constraint check per mode, macro and supply check, `signoff run --early` on the placed database, floorplan check and its selftest); ends with a count of steps passed and failed | CI_TIME |
| `make bench` | the testbench runs (`tb/run.sh`) | about 50 s |
| `make place` | synthesis, floorplan, power grid and placement with timing repair, reports per mode and a picture | about 35 min |
| `make finish`, `make views` | clock tree, routing, fill and GDS; hand-off views | see `runs/` |
| `make signoff` | rebuilds every stage and runs `signoff run signoff/dqp.toml` | hours |
| `make checks`, `make checks-selftest` | the project's own checks on the final netlist and database, and their selftests | minutes |
| `make model` | both Murphi models (outside CI) | about 8 min |

Build results go to `build/` (`BUILD_DIR`, default `build/dqp`), which is not committed.

## Open items

OPEN_ITEMS
