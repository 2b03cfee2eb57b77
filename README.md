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

![Routed vlt](runs/img/release-1.0.png)

*The finished block of run release-1.0, cells and macros without wires:
translation and MAC banks along the north edge, counters and membership
along the south, the descriptor crossing west to east through the central
band. The power grid is drawn in runs/img/grid-g2.png.*

## Status

This section is the hand-off: what ships, each level's figures against its
targets, and what is open. Its figures come from sign-off's reports of the
runs named in each table; the release commits are in the first table. How
each release was built, and every attempt on the way, is told in runs/
(runs/index.rst lists the runs, runs/history.rst the releases).

| Release | Commit | Level | Verdict | Run | What it changed |
|---|---|---|---|---|---|
| 1.0 | b26fcc6 | `vlt` | `SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | release-1.0, release-eco | First closure |
| 1.0 | b26fcc6 | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` | release-eco | Kit-update ECO: banned cells removed, 10% more wire capacitance on M1 to M7 |
| 1.1 | 29320d4 | `vlt` | `SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | release-1.1-r2 | Release 1.0's databases from one `make signoff` at one commit; SDC views; clock report as sign-off measures. Its clock tree targets were missed |
| 1.1 | 29320d4 | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` | release-1.1-r2 | As `vlt` |
| 1.2 | ad64e80 | `vlt` | `SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels`; `--release` passed | release-1.2, fifth release run | 57 spare groups (1,026 cells); the bench's power-up fault mended; held rounds that check each routed wire. RTL as release 1.1 |
| 1.2 | ad64e80 | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`; `--release` passed | release-1.2, fifth release run | As `vlt`; every spare as placed |
| 1.3 | 381018e | `vlt_meco` | `SIGNOFF PASS vlt_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults` from one `make meco` (fresh clone, empty build folder, 08:45 to 12:02); `--release`, `--record` and `make views-meco` not finished at landing | release-1.3 | Frames with the reserved VID 0xFFF dropped, in metal and vias alone on release 1.2's `vlt_eco` |
| 1.4 | 57f13ff | `vlt` | `SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels` with `--release`; `--record` renewed its rows; bench and gatesim passed again with main's extended bench at f0da830 | release-1.4 | Main's RTL through the whole flow: the reserved VID rule in the base layers, and a command held across a core reset answered SLVERR; spare flop clocks moved off trunk nets |
| 1.4 | 57f13ff | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` with `--release`, after `--record` renewed its rows; bench and gatesim passed again at f0da830 | release-1.4 | Kit-update ECO of release 1.4's `vlt`, with a last stage that routes again one net of each marker that the held rounds leave |

Release 1.4 builds `vlt` and `vlt_eco` through the whole flow from main's
RTL, which holds the reserved VID rule and the slave's mend for a command
held across a core reset (the interface note, Core reset alone), so both
are in the base layers. No metal-only level follows release 1.4: release
1.3's metal-only ECO (scripts/meco.mk, flow/meco/, scripts/meco_cones.py,
signoff/vlt_meco.toml) stays in the tree outside the build and CI, and runs
at release 1.3's commit 381018e (`make meco` there). Release 1.2's `vlt`
and `vlt_eco` are signed off only at commit ad64e80.

Releases 1.1, 1.2 and 1.4, from sign-off's report of each level (runs
release-1.1-r2, release-1.2's fifth release run and release-1.4, whose
`vlt` was built at f155bc1 and whose `vlt_eco` at 57f13ff; slacks in ps):

| Figure | Target (specification) | 1.1 `vlt` | 1.2 `vlt` | 1.4 `vlt` | 1.1 `vlt_eco` | 1.2 `vlt_eco` | 1.4 `vlt_eco` |
|---|---|---|---|---|---|---|---|
| Setup func SS / FF | met | +25.8 / +327.5 | +24.0 / +309.4 | +30.2 / +308.7 | +18.1 / +323.5 | +12.8 / +305.0 | +9.3 / +304.0 |
| Hold func SS / FF | met | +24.4 / +5.2 | +21.5 / +5.0 | +25.4 / +6.3 | +25.1 / +5.6 | +20.3 / +6.3 | +21.5 / +4.7 |
| Setup shift SS / FF | met | +3,637.4 / +3,771.8 | +3,620.0 / +3,758.5 | +3,461.3 / +3,682.2 | +3,624.4 / +3,762.9 | +3,617.4 / +3,755.9 | +3,437.5 / +3,667.0 |
| Hold shift SS / FF | met | +7.2 / +5.2 | +9.8 / +5.0 | +17.8 / +6.3 | +10.5 / +5.6 | +8.2 / +6.3 | +19.2 / +4.7 |
| Hold buffers (clock report) | release 1.1's own target 1,000 | 1,841 | 1,802 | 1,748 | - | none added by the ECO | 4 added by the ECO (its repair report) |
| Placed logic cells | at most 72,000 cells (locked) | 40,084 | 41,065 | 41,128 | 40,095 | 41,072 (7 added, 64 resized) | 41,139 (11 added, 39 resized, 1 moved) |
| Cell area | | 6,114.3 um2 | 6,240.8 um2 | 6,248.2 um2 | 6,115.5 um2 | 6,241.5 um2 | 6,249.4 um2 |
| Utilization (macros, taps, logic) | 56% at the start | 60.3% | 60.7% | 60.7% | 60.3% | 60.7% | 60.7% |
| Power / clock power | own budget 167 mW | 109.70 / 4.59 mW | 109.75 / 4.60 mW | 109.84 / 4.57 mW | 109.97 / 4.68 mW | 110.03 / 4.70 mW | 110.11 / 4.65 mW |
| Wire length | | 456,210 um | 457,772 um | 464,240 um | 456,295 um | 457,838 um | 464,320 um |
| Static IR drop, worse rail | 3% | 1.18% | 1.18% | 1.18% | 1.18% | 1.18% | 1.18% |
| SLVT share of logic cells | at most 32% | 0.2% | 0.3% | 0.6% | not reported | not reported | 0.6% (`make eco-reports`) |
| Clock slew at a sink, TT | 60 ps | 40.0 ps | 54.6 ps | 50.1 ps | 42.1 ps | 56.2 ps | 52.4 ps |
| Spares | 1 to 3% of cell area, every register within 20 um | none | 57 groups, 1,026 cells, 131.3 um2 (2.10%), largest distance 15.34 um | 59 groups, 1,062 cells, 135.9 um2 (2.18%), largest distance 15.34 um | none | all 1,026 as placed | all 1,062 as placed |
| ECO change, banned cells | under 8%, none | - | - | - | 0.12%, 0 | 0.17%, 0 | 0.12%, 0 |
| Outline | 1.6:1, at most 30,584 um2 | 221.238 x 138.240 um | same | same | same | same | same |
| Throughput, latency | 1.06 G descriptors/s, 12 cycles | 1.0604, 8 cycles | same RTL | 1.0604, 8 cycles | same | same | same |

### Open

- Release 1.1's clock tree targets are missed, with their best figures: skew SS / FF 98.4 / 69.7 ps against 40 / 25 (best 60.8 / 53.1 extracted), mean insertion 365.9 against 300 ps (best 369.1), hold buffers 1,841 against 1,000 (best 1,431 routed), setup +25.8 / +18.1 against +30 / +20 ps (best +31.6), clock power 4.59 against below 4.59 mW (signoff/pending `clock_tree:*`, runs/clock-trees.rst).
- Release 1.2 misses two tree targets that release 1.1 met, at spare flops hung on the leaves: clock slew 65.4 ps at SS against 60, and the trees' means 16.3 ps apart at SS against 15 (runs/release-1.2.rst, Release run). Release 1.4's `vlt` meets both (56.0 ps, 8.1 ps).
- The clock stage hangs a spare flop on the nearest `core_clk` net, which can be a trunk net; the repair stage moves those whose clock slew at SS is over 54 ps to a register leaf, and three with no leaf within half their distance stay on trunks at 55.0 to 64.4 ps at SS (under 60 ps at TT). The clock stage itself is not mended, since that would redo the tree and the route (runs/release-1.4.rst).
- Release 1.3's `--release`, `--record` and `make views-meco` were never finished.
- The SDC views of release 1.2 fail the project's own check, against its bar of 1.0 ps: `vlt` by 1.047 ps, `vlt_eco` by 1.388 ps; check_views.py passes on all 11 views of each (runs/release-1.2.rst, Release steps of release 1.2). Release 1.4's `vlt` views pass both checks (worst 0.512 ps). Its `vlt_eco` views miss by 6.527 ps at FF (216 of the func_FF ports, 218 of shift_FF, all on `csr_clk`; SS passes): one SDC names one reference register for each clock at both corners, and no `csr_clk` register of the ECO lies within 1 ps of the flow's reference at both SS and FF (the nearest, staging_data[15]_reg, within 6.526 ps) (runs/release-1.4.rst, Release steps).
- Setup at SS is limited by the command-index fan-out through two buffer levels of about 20 loads each (runs/release-1.2.rst, Fifth release run; `clock_tree:setup_margin`).
- The macros lead the `core_clk` register mean by 36.6 to 86.0 ps at SS, against a planned 60 ps (runs/release-1.1-r2.rst, Figures of vlt).
- The FF and TT clock figures of `make reports-grt` come from routes that the flow did not make, up to 12 ps a register off (runs/clock-trees.rst, Two corners in one session).
- The held route's router applies no corner-spacing or end-of-line rule against held wiring or its patches; the held rounds and the ECO's last stage clear what it leaves, and markers left after them go to sign-off (runs/release-1.2.rst, runs/release-1.4.rst). The last stage has run on one marker only (release 1.4).
- Review findings K1 to K7 of the skew-balanced tree stay open for its next attempt (doc/design_review.rst).
- Latest-leaf-first stitching (`SCAN_BY_LATENCY=1`) failed sign-off in run release-1.2-c1, causes not analysed; leaf-per-chain stitching (`SCAN_BY_LEAF=1`) was never routed (runs/history.rst).
- The worst clock slew at global route moves between runs on one tree, not looked into (runs/clock-trees.rst, Attempt t12).
- Why release 1.1's `--record` renewed four `vlt` rows in their last digits was not looked into (runs/release-1.1-r2.rst, Verdicts).
- `.ci/run` passed on a fresh clone of commit 2778a71 with an empty HOME and the locked limits beside it (`ci: 12 passed, 0 failed`, 12 min), the spare check's four bad cases among its steps; later commits change only documents and run records (runs/index.rst, CI on a clean clone).

### Closed

- Review finding R11: the spare check's distance limit is pinned by a bad case that leaves one register 20.12 um from the nearest group (`spare_edge`, in `make test-check-spares`).
- Three hand-made mutants of the slave's `write_overtaken` flop survived the bench: two are proved equivalent by `make formal`, and the third, which answered an overtaken command a csr_clk edge late, is killed by a bench case that takes the held response on a chosen core edge after the reset begins (runs/release-1.4.rst, Mutants of the overtaken flag).
- Release 1.4's `vlt_eco` is signed off: the ECO's last stage (left markers, scripts/eco.mk) routed `_30839_` again alone and cleared the M2 corner-spacing marker that the held rounds left, and `--record` renewed the ECO's rows (runs/release-1.4.rst, The ECO's last marker).
- The spare check's rule for a spare flop's clock fails on a bad case with the clock on a data net (`spare_clock_data`, in `make test-check-spares`).
- A `COMMAND` accepted before a core reset and held behind an untaken response past the first `csr_clk` edge on which the slave sees the reset is answered SLVERR without reaching the core (rtl/vlt_csr.sv), with bench cases in the `core_reset` run that fail on the old slave; release 1.4's `vlt` and `vlt_eco` carry it and are signed off.
- Interface and integration notes state the edges of the csr reset's responses, of READY after a core reset, of the response to a command met by a core reset (review finding D2), of service, responses and parity counts, the register map's open fields, and the skew between the clock pins that the signed-off timing covers.
- Specification, interface and integration notes (doc/), with the review table giving a test or run for each serious finding (doc/design_review.rst).
- RTL of releases 1.0 to 1.2 frozen at commit 8177146; release 1.4's RTL on main, with the reserved VID rule (the interface note, Drop) and the slave's answer to a command held across a core reset (the interface note, Core reset alone).
- Reference model and self-checking bench; coverage 99.7% of lines and 99.5% of branches, no exclusion; the one surviving mutant proved equivalent by `make formal`. The bench's power-up fault is mended, with a late synchronizer as its negative case in CI; signoff/pending holds no bench fault.
- Scan (16 chains), shift and four-state reset simulations with negative tests, in CI on the placed netlist and in `make signoff` on the final one.
- Power grid with its floorplan and supply checks; flow timing equal to sign-off's.
- Post-route repair with held rounds; the kit update and its ECO checks; spare cells with `make check-spares` and its bad cases.
- Hand-off views of each level (`make views`, `make views-eco`, and `make views-meco` at release 1.3's commit), listed miss above.

## Verification

The testbench (tb/vlt_tb.sv) and its reference model (tb/vlt_model.sv) were
written from the interface note. Its twelve runs cover the counters,
resolution, planted parity errors, each reset alone (with commands held
across a core reset), random and full-rate traffic with software commands,
the sustained workload, the register map, the reserved VID and the other
alignment of the two clocks, and take about 4 s of simulation together. In
CI every run passes, coverage is taken over all of them, and the mutant
check passes its bars. Sign-off's own proof of the one survivor in control
logic times out, so `make formal` (SymbiYosys) proves it equivalent to the
original on a miter of the command path by k-induction. A second miter, of
the slave with the core and both reset synchronizers and with legal resets
assumed, proves two hand-made mutants of the slave's `write_overtaken` flop
equivalent, and fails on a third, which the bench also kills. The step from
the compared signals to the block's outputs is argued in the miter files,
not proved.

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
flow through global placement with the grid analysis, `signoff run --early`
on the placed database, the floorplan check with its three bad cases, the
supply check and the grid analysis with a bad case each, then detailed
placement with the spare cells and the scan chains, the spare check with its
two bad cases, both gate-level simulations with their negative cases on the
placed netlist, and last `signoff run --only faults`, in which a csr reset
synchronizer one flop longer must fail the bench. It ends with a line that
counts the twelve steps passed and failed. It takes about 20 to 30 minutes,
and runs/index.rst lists its recorded results.

    make signoff

builds every stage to GDS, writes the clock, area and hold-buffer reports,
runs both gate-level simulations and the formal check, then the `signoff`
command, the project's sign-off, on `vlt`, and then builds and signs off
the ECO (`make signoff-eco`). Its exit status fails if either sign-off
fails. A release is rebuilt from its commit, in a fresh clone with an empty
build folder:

    git checkout b26fcc6 && make signoff    # release 1.0
    git checkout 29320d4 && make signoff    # release 1.1
    git checkout ad64e80 && make signoff    # release 1.2 (branch release-1.2, merged into main)
    git checkout 381018e && make meco       # release 1.3: rebuilds release 1.2 from ad64e80, then the metal-only ECO
    git checkout 57f13ff && make signoff    # release 1.4

A clone does not carry the tags `v1.0`, `v1.1` and `v1.2`, which were set
in other clones, so the commits above are the record. At release 1.3's
commit, `make meco` builds release 1.2 from its commit under build/base and
takes the reserved VID rule into it in metal alone; main's Makefile no
longer includes it. Run alone, a whole `make
signoff` took 2 h 16 min in release 1.2's run (fifth release run), 2 h 25
min at commit 22cd810 and 2 h 18 min in run release-1.1-r1, with 44 and 48 min of detailed route on 12 threads. Run
release-1.1-r2 took 4 h 40 min on a slower machine, 1 h 45 min of it in the
detailed route (runs/history.rst, Build times).

Stage targets: `make synth`, `make floorplan` (with `make ir`, `make
ir-shifted`, `make ir-placed` and `make grid-image`), `make gpl`, `make
place`, `make cts`, `make grt`, `make route`, `make repair`, `make finish`
(`FINISH_FROM=5_route` finishes the route without the repair stage), `make
reports`, and `make reports-grt` (the clock report of the globally routed
database, to judge a tree before the detailed route). Each stage writes a
database under build/vlt (`BLOCK=name` for build/name, and `signoff run ...
-D build=build/name` to judge it) and is redone only when the content of its
inputs changes. `NUM_THREADS` sets the thread count of the stages (8 by
default), and `ROUTE_THREADS` that of the detailed router and the repair
rounds (12). A run repeats exactly only at the same counts. `make held-check
HELD_CHECK_DATABASE=... HELD_CHECK_NETS=...` runs the repair stage's check
where routed nets meet held wires alone.

These switches select the clock tree experiments, and the default flow
uses none of them: `CLOCK_SCRIPT=flow/vlt/clock_skew.tcl` (the skew-balanced tree),
`CTS_SINK_DISTANCE` (far registers moved to a nearer leaf),
`CLOCK_GRT_BALANCE=1` (branches balanced again at global route),
`SCAN_BY_LATENCY=1` (chain leaves stitched latest first) and
`SCAN_BY_LEAF=1` (each leaf given to one chain).

Other targets:

| Target | Does |
|---|---|
| `make formal` | the k-induction proofs of the surviving mutants, each with a mutant that must fail |
| `make kit-eco` | the updated kit under build/kit-eco, with `make check-kit-eco`, `make test-check-kit-eco` and `make kit-eco-rc` |
| `make eco` | the kit-update ECO of build/vlt/6_final.odb into build/vlt_eco, with `make check-eco`, `make test-check-eco` and `make signoff-eco` |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist and SDCs of build/vlt, each corner in a session of its own, under build/vlt/views with a manifest |
| `make views-eco` | the same for the ECO database with the updated kit, under build/vlt_eco/views |
| `make check-views`, `make test-check-views` | the views' check and its bad cases |
| `make meco` (at release 1.3's commit only) | release 1.3's metal-only ECO: release 1.2 built from `MECO_BASE_COMMIT` under build/base (`make meco-base`), its cells compared with eco/base_cells.sha256, the new RTL synthesized, the cone compare, the patch mapped on the spare types, placed on the nearest spares and routed with every other net held, then `make meco-reports` (timing, masks changed, picture), `make check-meco`, `make meco-sim` and `make signoff-meco` under build/vlt_meco |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys with `read_slang`, SymbiYosys, Verilator, Icarus
Verilog, KLayout with its Python module, GNU make, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the macro models in rtl/models/ |
| tb/ | testbench and reference model, and the gate-level scan and reset benches in tb/gate/ |
| constraints/ | SDC for the functional and shift modes |
| flow/ | synthesis, kit set-up, scan, floorplan, grid, placement and later stages |
| scripts/ | own checks and the CI driver |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records and the release history |
| tests/cases/ | inputs that the project's own checks are tested with |
