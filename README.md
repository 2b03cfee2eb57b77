# Calambac-VLT

Calambac-VLT (`vlt`) is the ingress VLAN classification and tag translation
block of a 4.8 Tb/s switch. Each of the chip's eight ingress pipelines holds
one copy. Every `core_clk` cycle it takes one parsed descriptor from the
parser, looks it up in a 4-way hashed translation table, a 2-way MAC VLAN
table, an EtherType classifier and the port defaults, resolves the VID and
priority, checks ingress membership, counts the frame against its translation
entry and hands the descriptor with rewritten tags to the L2 stage exactly 8
cycles later. Software reaches every table through an AXI4-Lite port. The
block is implemented flat on ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C)
with 18 SRAM macros.

![Routed vlt](runs/img/full-e32a.png)

*The routed block of run full-e32a, cells and macros without wires:
translation and MAC banks along the north edge, counters and membership
along the south, the descriptor crossing west to east through the central
band.*

## Status

The block has been taken to GDS once (run full-e32a, runs/first-full-pass.rst)
and run through the whole sign-off. It is **not signed off**: the detailed
router left 2,493 violations, about half of them under the power grid's via
stacks, and the sign-off verdict was SIGNOFF FAIL (22 checks passed;
routing, drc, lvs, ir, slack and electrical failed). Every miss stands in signoff/pending with its
figure. Figures below come from run full-e32a, whose stages ran from the
scripts of commit 3cf398c (finish from 8ed33de) on the RTL of commit 8177146,
unless the run column names another. runs/signoff.csv holds the run's main
figures, written by `signoff run --record`.

RTL freeze is declared at commit 8177146: 35,675 cells after synthesis
(33,444 logic cells, 2,211 buffers, 7,645 flops, 113 clock gates, 18 macros)
and 4,953 um2 of cell area. From here an RTL change needs a reason from a
report, a review or a failing test. The die outline is fixed with it
(`OUTLINE`, 221.238 x 138.240 um), and so are the bump sites of the power
sources.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.06 G descriptors/s | 1.0604 | bench `test=workload` |
| Latency | at most 12 cycles | 8 cycles, fixed | bench, every run |
| Cell count | about 48,000 planned, at most 96,000 locked | 35,675 after synthesis, 41,186 after the tree and repair (with 4,141 hold and 1,105 clock buffers) | full-e32a |
| Starting utilization | 56% | 55.9% at synthesis, 61.1% after the tree (cells, taps and macros over the core) | full-e32a |
| Outline | 1.6:1 | 221.238 x 138.240 um, frozen | full-e32a |
| Static IR drop | 3% per rail | 3.18% VDD (over), 3.00% VSS, at the workload's 160.6 mW | full-e32a |
| Setup and hold, both modes, SS, TT and FF | met | setup -13.6 ps func SS (one endpoint), +197 ps TT, +288 ps FF; hold -6.4 ps func FF (10 endpoints), -54.8 ps shift SS at the scan_in and csr_rst_n ports | full-e32a |
| Routing | clean | 2,493 router violations after two iterations | full-e32a |
| SLVT share | at most 32% of cells | 19 of 41,494 cells (0.05%); 5,218 RVT and 36,257 LVT | full-e32a |
| Power | 112 mW budget in the spec (72 mW macros, 40 mW cells) | 160.6 mW on the bench workload, 148.6 mW of it in the macros and 12.0 mW in the cells; how sign-off combines the macros' Liberty power with their stated power was not traced | full-e32a |
| ECO | no banned cell, under 8% changed | not started | |

## What is closed and what is open

Closed:

- Specification and interface (doc/), the review table with a test or run for
  each serious finding (doc/design_review.rst).
- Full RTL, reference model and self-checking testbench. Coverage runs in CI
  over all ten bench runs: 99.7% of lines and 99.5% of branches against the
  90% bar, with no exclusion. The one miss is the unreachable default arm of
  the slave's state machine.
- RTL freeze (above).
- Scan: 16 chains stitched by location, a shift simulation through every
  chain and a four-state reset simulation of the control outputs, both on
  the placed netlist in CI and on the final netlist in run full-e32a, each
  with a negative test.
- The flow to GDS in `make`, with a database after each stage: synthesis,
  floorplan with grid and IR analysis, global and detailed placement with
  scan stitching, clock tree with macro branches and repair, global route
  with repair, detailed route, fill and GDS.

Open:

- Detailed routing does not finish clean. The first pass stops after two
  router iterations, each about 45 minutes of 14 threads, with
  2,493 violations left (54% of them under the via stack columns of the power grid, which cover 29% of the die width).
  The grid's via stacks are the next thing to change.
- The whole sign-off run failed in six checks, each listed in signoff/pending with its figure: routing and lvs (the unfinished route), drc (the route and the power grid's M8 and V8 via arrays), ir (VDD 3.18%), slack (one setup endpoint at -13.6 ps, hold at -6.4 ps in func and -54.8 ps at the shift-mode ports) and electrical (slew on 55 to 78 pins, 7 AXI ports without a buffer). No timing or slew repair runs after the detailed route yet.
- The ECO for the kit update.

## Verification

The testbench (tb/vlt_tb.sv) and its reference model (tb/vlt_model.sv) were
written from the interface note. Its ten runs cover the counters, resolution,
planted parity errors, each reset alone, random and full-rate traffic with
software commands, the sustained workload and the register map, and take
about 4 s of simulation together. In CI every run passes, coverage is taken
over all of them, and the mutant check catches enough mutants to pass its
bars (one survivor in control logic, `command_table == TABLE_ETYPE` stuck at 1
in the result register's first load; by reasoning it changes no output,
because every command that loads the result early loads it again at its own
stage, but no proof of that was run).

Two gate-level simulations of our own run in Icarus Verilog on a netlist
with the kit's cell models (tb/gate/). The shift simulation loads a pattern
through all 16 chains with `scan_mode` and `scan_en` high and compares every
chain flop and `scan_out` in every cycle with the chain file, which it also
checks for balance and for the synchronizer flops. The four-state simulation
starts every flop and memory unknown and checks that no control output is
unknown after both resets together and after the csr reset alone. Each has a
negative test that must fail (`make test-scan-sim`, `make test-reset-sim`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/vlt.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with the IR analysis of the grid, `signoff run
--early` on the placed database, the floorplan check and the supply check
with their negative cases, then detailed placement with the scan chains and
both gate-level simulations with their negative cases on the placed netlist.
It ends with a line that counts the steps passed and failed. `.ci/run` on a
clean clone of commit 3dc2ad3 passed all nine steps in about 21 minutes.

    make signoff

builds every stage to GDS, writes the clock and area reports, runs both
gate-level simulations on the final netlist and then the whole sign-off run,
whose verdict is its last line. From a clean checkout this takes about three
hours, most of it in the detailed router.

Stage targets: `make synth`, `make floorplan` (with `make ir`), `make gpl`,
`make place`, `make cts`, `make grt`, `make route`, `make finish`, `make
reports`. Each stage writes a database under build/vlt and is redone only
when the content of its inputs changes. `NUM_THREADS` pins the thread count
(4 by default), and `ROUTE_THREADS` that of the detailed router (14).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, GNU make, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | testbench and reference model; tb/gate/ holds the gate-level scan and reset benches |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis, kit set-up, scan, floorplan, grid, placement and later stages |
| scripts/ | own checks and the CI driver |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks are tested with |
