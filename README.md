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

Releases 1.0 and 1.1 are signed off at both levels. Release 1.2 (spare
cells) is not released. Four release runs, each one `make signoff` from a
fresh clone and an empty build folder, ended `SIGNOFF PASS vlt` with the
same figures; `vlt_eco` failed in the one run that reached its sign-off
(commit 8865c4e, fourth release run): 28 checks passed, and routing and
DRC failed on one M2 corner-spacing marker that the ECO's held rounds left
(runs/release-1.2.rst). Commit ad64e80 on branch release-1.2 mends the
rule that left it, which cleared that marker on a copy of the stage; its
release run (the fifth) began at 06:03 on 2026-12-24 and had not ended
when this README was written, so release 1.2 has no verdict yet. The
first run's commit, 630064d, is lost with the machine that held it;
branch release-1.2 is rebuilt on release-1.2-base (71f7f13) and merged
into main with main's content kept. Release 1.3 (the reserved VID by a
metal-only ECO) has run as trials only (runs/meco-m2.rst). The figures
below the release table are release 1.1's (run release-1.1-r2, commit
29320d4) unless a column names release 1.2. Release 1.1's own clock tree
targets were missed.

| Release | Commit | Level | Verdict | Run | What it changed |
|---|---|---|---|---|---|
| 1.0 | b26fcc6 | `vlt` | `SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | release-1.0 (`make signoff`), release-eco (`--release` at b26fcc6) | First closure, built in one build folder over four commits (runs/history.rst) |
| 1.0 | b26fcc6 | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` | release-eco (`--release` and `make signoff` at b26fcc6) | Kit-update ECO: banned cells removed, 10% more wire capacitance on M1 to M7 |
| 1.1 | 29320d4 | `vlt` | `SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` | release-1.1-r2 (`make signoff` and `--release`) | Release 1.0's databases built by one `make signoff` at one commit. SDC views written out and read without the sign-off command's sdc.tcl, clock report measured as sign-off measures, worst paths in the run records. Clock tree targets missed (below) |
| 1.1 | 29320d4 | `vlt_eco` | `SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` | release-1.1-r2 (`make signoff` and `--release`) | As `vlt` |
| 1.2 | 630064d (lost), 2fc8b86, b3e41a5, 8865c4e | `vlt` | `SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels` in each; `--release` passed at 8865c4e | release-1.2, first to fourth release runs (`make signoff` of branch release-1.2) | Spare cells (57 groups), the bench's power-up fault mended, held rounds that check each routed wire; RTL as release 1.1 |
| 1.2 | 8865c4e | `vlt_eco` | `SIGNOFF FAIL vlt_eco (not signed off): 28 passed; failed: routing, drc` on one M2 corner-spacing marker; not judged in the first three runs, whose held rounds did not converge | release-1.2, fourth release run | As `vlt`. Commit ad64e80 (fifth release run, under way) is the next candidate; release 1.2 is not released until `vlt_eco` passes from one `make signoff` |
| 1.3 | - | `vlt_meco` | trial m2 only: `SIGNOFF FAIL vlt_meco: 26 passed; failed: routing, drc, record`, on its start's own five markers | meco-m2 | Not released. Frames with the reserved VID 0xFFF dropped by a metal-only ECO |

Release 1.1 against release 1.2 (sign-off's figures; runs release-1.1-r2
and release-1.2, whose `vlt_eco` column is the fourth release run's, which
failed sign-off on one routing marker; slacks in ps):

| Figure | 1.1 `vlt` | 1.2 `vlt` | 1.1 `vlt_eco` | 1.2 `vlt_eco` (8865c4e, failed) |
|---|---|---|---|---|
| Setup func SS / FF | +25.8 / +327.5 | +24.0 / +309.4 | +18.1 / +323.5 | +12.7 / +304.6 |
| Hold func SS / FF | +24.4 / +5.2 | +21.5 / +5.0 | +25.1 / +5.6 | +20.3 / +6.1 |
| Setup shift SS / FF | +3,637.4 / +3,771.8 | +3,620.0 / +3,758.5 | +3,624.4 / +3,762.9 | +3,617.3 / +3,755.8 |
| Hold shift SS / FF | +7.2 / +5.2 | +9.8 / +5.0 | +10.5 / +5.6 | +8.1 / +6.1 |
| Hold buffers (clock report) | 1,841 | 1,802 | - | - |
| Placed logic cells | 40,084 | 41,065 | 40,095 | 41,072 (7 added, 64 resized) |
| Cell area | 6,114.3 um2 | 6,240.8 um2 | 6,115.5 um2 | 6,241.5 um2 |
| Utilization (macros, taps, logic) | 60.3% | 60.7% | 60.3% | 60.7% |
| Power / clock power | 109.70 / 4.59 mW | 109.75 / 4.60 mW | 109.97 / 4.68 mW | 110.03 / 4.70 mW |
| Wire length | 456,210 um | 457,772 um | 456,295 um | 457,832 um |
| Spares | none | 57 groups, 1,026 cells, 131.3 um2 (2.10%), largest distance 15.34 um | none | all 1,026 as placed (`make check-eco`) |

| Target | Specification | `vlt`, runs release-1.0 and release-1.1-r2 | `vlt_eco`, runs release-eco and release-1.1-r2 |
|---|---|---|---|
| Throughput | at least 1.06 G descriptors/s | 1.0604 (bench `test=workload`) | 1.0604 |
| Latency | at most 12 cycles | 8 cycles, fixed (the specification, Pipeline) | same RTL |
| Starting utilization | 56% | 55.9% at synthesis (run place-e32c), 60.3% of the core routed with macros and taps | 60.3% |
| Outline | 1.6:1, at most 30,584 um2 | 221.238 x 138.240 um (30,583.9 um2) | unchanged (sign-off `frozen`) |
| SLVT share | at most 32% of cells | 0.2% of the logic cells, 83 cells (run release-1.0) | not reported, 0 banned instances |
| Static IR drop | 3% per rail | 1.18% (8.3 mV) on the worse rail | 1.18% (8.3 mV) |
| Setup, func | met at SS and FF | +25.8 ps SS, +327.5 ps FF | +18.1 ps SS (-7.0 ps before the ECO's repair), +323.5 ps FF |
| Setup, shift | met at SS and FF | +3,637 ps SS, FF not in the records | +3,624 ps SS, +3,762.9 ps FF (flow) |
| Hold, func | met at SS and FF | +5.2 ps FF, SS not in the records | +5.6 ps FF, +25.1 ps SS (flow) |
| Hold, shift | met at SS and FF | +7.2 ps SS, +5.2 ps FF | +10.5 ps SS, +5.6 ps FF |
| ECO banned cells | none | - | 0 of 130,221 instances (`make check-eco`) |
| ECO changed share | under 8% of instances | - | 0.12%: 11 added, 38 resized, none moved or removed (0.122% in run release-1.1-r2) |
| Cells | at most 72,000 (locked) | 35,657 after synthesis, 40,084 placed (1,841 hold buffers) | 40,095 placed |
| Clock slew | at most 60 ps at a sink | 40.0 ps TT | 42.1 ps TT |
| Power on the workload | own budget 167 mW | 109.7 mW, 97.3 mW of it in the macros | 110.0 mW, 97.3 mW in the macros |

| Release 1.1 clock tree target (signoff/pending) | Release 1.1, run release-1.1-r2 | Best figure of any attempt | Result |
|---|---|---|---|
| `core_clk` skew SS / FF at most 40 / 25 ps (`clock_tree:skew`) | 98.4 / 69.7 ps | 60.8 / 53.1 ps extracted (run release-1.1-r1), 44.7 / 45.5 ps at global route (attempt t5) | missed |
| Mean insertion at SS at most 300 ps (`clock_tree:insertion`) | 365.9 ps `core_clk`, 376.4 ps `csr_clk` | 369.1 ps at the clock stage (t3, t5), 372.6 ps extracted (run release-1.1-r1) | missed |
| Hold buffers at most 1,000 (`clock_tree:hold_buffers`) | 1,841 | 1,431 routed (run release-1.2-c1, failed sign-off), 1,068 at global route (attempt t12) | missed |
| Setup at SS at least +30 ps `vlt`, +20 ps `vlt_eco` (`clock_tree:setup_margin`) | +25.8 / +18.1 ps | +31.6 ps `vlt` (run release-1.2-c1, failed sign-off, `vlt_eco` not judged) | missed |
| Clock power below 4.59 mW (`clock_tree:clock_power`) | 4.59 mW | none lower, 5.65 mW with the skew-balanced tree (run release-1.1-r1) | missed |
| Trees' means apart SS / FF at most 15 ps | 10.5 / 8.6 ps | | met |
| Block power at most 109.7 mW | 109.7 mW | | met |
| Clock slew at most 60 ps | 40.0 ps TT (sign-off), 49.0 ps SS (clock report) | | met |

Notes on the figures:

- A cell that names no run comes from the runs in its column heading.
  Those marked (flow) are the flow's extracted timing in run release-eco.
  Where both are recorded it agrees with sign-off within 0.2 ps (shift hold
  at SS is +10.7 ps in the flow and +10.5 ps in sign-off). Sign-off's slack check covers both modes at
  SS, TT and FF and passed at both levels, so the two figures that no
  record quotes are met.
- runs/signoff.csv holds the recorded values to more digits. Run
  release-1.1-r2 renewed four `vlt` rows in their last digits (power 109.701
  to 109.695 mW, wire length 456,280 to 456,210 um), so the records of
  release 1.0 and release 1.1 differ there.
- Sign-off quotes one IR figure, that of the worse rail, and no record
  gives the other. Our own analysis of the same grid after the tree, with
  each cell at its Liberty power, gave 2.77% on VDD and 2.43% on VSS on the
  database of run grid-g2.
- The macros are black boxes with typical timing views only, so paths
  through them, their power and the IR drop are estimates. Power leaves out
  glitches. The deck ran on 65 of the die's 322 windows, and since ASAP7 has
  no LVS deck, LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The tree targets were missed by every tree tried, so they stand in
  signoff/pending with their best figures and causes, under keys that
  sign-off does not read as checks. Release 1.1 keeps release 1.0's tree.
  The attempts are told in runs/history.rst and runs/clock-trees.rst.

### Open items

- Release 1.2 is not released. Four release runs passed `vlt`. The
  ECO's functional held rounds did not converge under the rules of the
  first three (union, partners, partners with obstructions). Under the
  movers rule of commit 8865c4e (fourth run) they went from 96 markers to
  1 in eight rounds and then swung on that one, and `vlt_eco` failed
  sign-off on it alone (routing and DRC; 28 checks passed). Commit ad64e80
  moves such a swinging pair with its earlier partners, which cleared the
  marker on a copy of the stage in three rounds. Its release run (the
  fifth, /var/cache/vlt-rel12e) had not ended at landing. If it passes,
  the release steps remain: `--release` and `--record` for both levels,
  `make views-eco`, the tag v1.2, and eco/base_cells.sha256 from its
  `vlt_eco` database (runs/release-1.2.rst).
- The SDC views of release 1.2's `vlt` fail their own check: the one
  reference register lies 1.047 ps from the flow's references, against a
  bar of 1.0 ps, over all four sessions (runs/release-1.2.rst, Release steps
  of vlt).
- In release 1.2 the worst clock slew is at spare flops hung on the leaves
  after the tree: 54.6 ps at TT (sign-off passes, limit 60 ps) and 65.4 ps
  at SS, over release 1.1's own 60 ps target; the trees' means lie 16.3 ps
  apart at SS against that target's 15 ps (runs/release-1.2.rst).
- Release 1.3: `MECO_BASE_COMMIT` still names the earlier candidate
  40963d8, and eco/base_cells.sha256 (the digest of release 1.2's cells)
  waits for a signed-off `vlt_eco`, so `make meco` stops before the patch
  until then. Both are to name release 1.2's commit and run once it passes
  (the fourth run's `vlt_eco` cells give 155e6aaafe4288bf, runs/release-1.2.rst). The `vlt_meco` rows of
  runs/signoff.csv come from trial m2, whose base is not release 1.2's.
- Main's head holds release 1.3's RTL (the reserved VID rule), so its
  `make signoff` is not release 1.2; release 1.2's flow is branch
  release-1.2. The metal-only ECO was tried on run release-1.2-s1's routed
  database only (equivalence, structure and frozen checks passed);
  `vlt_meco` has not been signed off.
- `.ci/run` passed at commit f0a0636 on a fresh clone with an empty HOME
  (`ci: 12 passed, 0 failed`, beside a held-round test), and at c1a4f35,
  d6de3c3, b80526b and 6e42f45.

- No `make signoff` of main has run on its present default flow, which is
  release 1.1's by reading only (runs/history.rst, Main after release 1.1).
- The release 1.1 clock tree targets above are missed (signoff/pending,
  `clock_tree:*`). The next attempt should change the trunk rather than pad
  the builder's branches (runs/clock-trees.rst).
- Setup at SS is limited by the command-index fan-out, which reaches the
  table read-backs through two levels of fanout buffers of 24 loads each
  (runs/release-1.1-r2.rst, Worst paths, and `clock_tree:setup_margin`).
- The macros lead the `core_clk` register mean by 36.6 to 86.0 ps at SS and
  24.7 to 63.8 ps at FF, least at `u_xlate.u_way1`, against the planned
  lead of about 60 ps, so the macro inputs rely on the post-route hold
  repair (runs/release-1.1-r2.rst, Figures of vlt, and the specification,
  Clock tree).
- The FF and TT clock figures of `make reports-grt` come from routes that
  the flow did not make, up to 12 ps a register off. The fix was not made
  (runs/clock-trees.rst, Two corners in one session).
- Review findings K1 to K7 of the skew-balanced tree stay open for its next
  attempt. K8 is answered by keeping latest-first stitching off by default
  (doc/design_review.rst, Review of the skew-balanced clock tree).
- The bench judged the AXI readies one csr edge after time zero, before the
  csr synchronizer had cleared the slave, and failed 12 of 1,000 random
  gate-level starts on release 1.1's final netlist. It is mended at commit
  ffbbc46, and sign-off's gate-level runs of the mended bench passed on
  `vlt` in all three release runs of release 1.2; signoff/pending holds no
  bench fault (runs/release-1.2.rst, Bench fault).
- Latest-leaf-first stitching (`SCAN_BY_LATENCY=1`) failed sign-off of
  `vlt` in run release-1.2-c1 with a hold miss of 2.9 ps at a macro write
  enable, two scan-input markers and 3.8% more wire. The causes were not
  analysed (runs/release-1.2-c1.rst).
- Leaves given to one scan chain each (`SCAN_BY_LEAF=1`, attempt t12) have
  not been routed or signed off (runs/clock-trees.rst, Attempt t12).
- The held route's router applies no corner-spacing or end-of-line rule
  against held wiring. The held rounds now check around each routed net's
  wire as well as its pins and route again every net marked so far in the
  stage (the metal-only ECO only its own nets, with obstructions over the
  markers), which cleared run release-1.2-s1's markers on its databases;
  markers left after the last round still go to sign-off
  (runs/release-1.2-s1.rst, runs/meco-m2.rst).
- The worst clock slew at global route moves between runs on one tree, up
  to 57.6 ps on `s6_result[29]_reg`, and why was not looked into
  (runs/clock-trees.rst, Attempt t12).
- Why the `--record` run of release 1.1 renewed four `vlt` rows in their
  last digits was not looked into (runs/release-1.1-r2.rst, Verdicts).

### Closed

- Specification, interface and integration notes (doc/), with the review
  table giving a test or run for each serious finding
  (doc/design_review.rst), the grid's review included.
- RTL, frozen at commit 8177146 with the outline (221.238 x 138.240 um) and
  the bump sites of the power sources. No RTL changed after it.
- Reference model and self-checking testbench, with the command hand-off
  latency stated in the interface note and held exactly by the bench.
  Coverage over all eleven bench runs is 99.7% of lines and 99.5% of
  branches, with no exclusion. The one surviving mutant (`vlt_command`
  load_first) is proved equivalent by `make formal`, with a negative case.
- Scan: 16 chains, stitched by location at placement and again by clock
  leaf after the tree. The shift simulation through every chain and the
  four-state reset simulation, each with a negative test, run in CI on the
  placed netlist and in `make signoff` on the final one.
- Power grid: rails fed by M5 columns 7 um apart, macros by M5 straps with
  multi-cut stacks from M8, 2 um M8 and M9 straps. The floorplan check holds
  the rail feed and the macro clock pins, each with a bad case in CI, and
  the grid analysis stops on a load off its supply.
- Flow timing: the flow's extraction, timed one mode and corner a session,
  equals sign-off's WNS (runs/timing-match.rst, and again in run
  release-1.0).
- Post-route repair of setup, hold, slew and shift hold on the routed
  database, with a far clock sink moved to a nearer leaf and only the
  changed nets routed against the others held. The router's own check then
  runs around the routed nets in a fresh session, and the nets of every
  marker are routed again, up to eight rounds (runs/repair-p2.rst, `make
  held-check`).
- Kit update (`make kit-eco`, `make check-kit-eco` with its negative test)
  and the ECO's own targets (`make check-eco`: no banned instance, the 18
  macros unmoved, each with a negative case).
- Hand-off views of both levels (`make views`, `make views-eco`). Built from
  run release-1.1-r2 they give the flow's port slacks within 0.833 ps
  (`vlt`) and 0.513 ps (`vlt_eco`) over 655 ports in both modes at SS and
  FF, and `make test-check-views` fails a view that sources the sign-off
  command's sdc.tcl.

The account of how each release was built, the tree attempts and what main
changed after release 1.1 is in runs/history.rst. The runs are listed in
runs/index.rst.

## Verification

The testbench (tb/vlt_tb.sv) and its reference model (tb/vlt_model.sv) were
written from the interface note. Its eleven runs cover the counters,
resolution, planted parity errors, each reset alone, random and full-rate
traffic with software commands, the sustained workload, the register map
and the other alignment of the two clocks, and take about 4 s of simulation
together. In CI every run passes, coverage is taken over all of them, and
the mutant check passes its bars. Sign-off's own proof of the one survivor
in control logic times out, so `make formal` (SymbiYosys) proves it
equivalent to the original on a miter of the command path by k-induction.
The step from the compared signals to the block's outputs is argued in the
miter file, not proved.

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
    git checkout 40963d8 && make signoff    # release 1.2's candidate (branch release-1.2, merged into main); not yet signed off

A clone does not carry the tags `v1.0` and `v1.1`, which were set in the
build clones, so the commits above are the record. Main's head holds
release 1.3's RTL (the reserved VID rule), so `make signoff` and `make ci`
on main build and test the new function, not release 1.2's; `make meco`
builds release 1.2 from its commit under build/base and takes the new rule
into it in metal alone. Run alone, a whole `make
signoff` took 2 h 25 min at commit 22cd810 and 2 h 18 min in run
release-1.1-r1, with 44 and 48 min of detailed route on 12 threads. Run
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
| `make formal` | the k-induction proof of the surviving mutant |
| `make kit-eco` | the updated kit under build/kit-eco, with `make check-kit-eco`, `make test-check-kit-eco` and `make kit-eco-rc` |
| `make eco` | the kit-update ECO of build/vlt/6_final.odb into build/vlt_eco, with `make check-eco`, `make test-check-eco` and `make signoff-eco` |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist and SDCs of build/vlt, each corner in a session of its own, under build/vlt/views with a manifest |
| `make views-eco` | the same for the ECO database with the updated kit, under build/vlt_eco/views |
| `make views-meco` | the same for the metal-only ECO's database with the updated kit, under build/vlt_meco/views |
| `make check-views`, `make test-check-views` | the views' check and its bad cases |
| `make meco` | release 1.3's metal-only ECO: release 1.2 built from `MECO_BASE_COMMIT` under build/base (`make meco-base`), its cells compared with eco/base_cells.sha256, the new RTL synthesized, the cone compare, the patch mapped on the spare types, placed on the nearest spares and routed with every other net held, then `make meco-reports` (timing, masks changed, picture), `make check-meco`, `make meco-sim` and `make signoff-meco` under build/vlt_meco |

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
