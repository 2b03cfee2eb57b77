Runs
====

One row for each run that decided something. Slacks are at SS unless a column
says otherwise, and a dash marks a figure that the stage does not give. The
records beside this table give the cause and fix of each.
How the releases were built, and what main changed between them, is told in
history.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-e8
     - 9f128c4
     - synthesis
     - +213 ps, no wires
     - 0
     - -
     - -
     - -
     - 3,529 um2 cells
     - trial-synthesis
   * - synth-e16
     - 9f128c4
     - synthesis
     - +200 ps, no wires
     - 0
     - -
     - -
     - -
     - 4,019 um2 cells
     - trial-synthesis
   * - synth-e32
     - 9f128c4
     - synthesis
     - -26 ps, no wires
     - -
     - -
     - -
     - -
     - 4,980 um2 cells
     - trial-synthesis
   * - place-e16
     - 4e003e3
     - detailed placement
     - -38.8 ps
     - -38.8 ps
     - -
     - 0 (estimate)
     - -
     - 58% of 28,818 um2
     - first-placement
   * - place-e32a
     - 4e003e3
     - detailed placement
     - -23.7 ps
     - -23.7 ps
     - -
     - -
     - -
     - 59% of 30,584 um2
     - first-placement
   * - place-e32b
     - 0edd986
     - detailed placement
     - -1.4 ps
     - -1.4 ps
     - -
     - 0 (estimate)
     - -
     - 59% of 30,584 um2
     - first-placement
   * - place-e32c
     - 92c42a0
     - detailed placement
     - +49.7 ps
     - 0
     - -
     - 0 (estimate)
     - -
     - 59% of 30,464 um2
     - first-placement
   * - cts-trial
     - 92c42a0
     - clock tree and repair, by hand
     - +30.2 ps (FF +307.9 ps)
     - 0
     - +18.9 ps SS, +9.8 ps FF
     - -
     - -
     - 2,413 hold buffers
     - first-clock-tree
   * - full-e32a
     - 3cf398c, finish from 8ed33de
     - GDS and whole sign-off (SIGNOFF FAIL)
     - -13.6 ps (sign-off, func SS)
     - -13.6 ps
     - -6.4 ps func FF, -54.8 ps shift SS
     - 0
     - 2,493 router, 26,248 deck markers
     - 61.2% of 30,464 um2, 4,435 hold buffers
     - first-full-pass
   * - grid-g1
     - a5139b7 (column pitch 14 um)
     - detailed route, stopped in its second iteration
     - +31.8 ps (global-route estimate)
     - 0
     - +10.0 ps func FF (estimate)
     - 0
     - 13,375 router, after the first iteration
     - 1,525 hold buffers at the tree
     - grid-g1
   * - timing-match
     - 1d92774
     - timing of full-e32a's sign-off database, repair without its route
     - -13.6 ps, equal to sign-off; +31.8 ps repaired (estimate)
     - -13.6 ps
     - -54.8 ps shift SS, equal to sign-off; +5.9 ps repaired (estimate)
     - -
     - -
     - -
     - timing-match
   * - grid-g2
     - 1d92774
     - detailed route, fourth iteration at this landing; sign-off of the grid before routing
     - +29.2 ps (global-route estimate)
     - 0
     - +9.3 ps func FF (estimate)
     - 0
     - 999 router after the third iteration; deck before routing: none outside the stock classes
     - 39,688 cells, 1,719 hold buffers
     - grid-g2
   * - full-p1
     - 5439508, finished with FINISH_FROM=5_route (b99c3db)
     - GDS and whole sign-off of the route without post-route repair
     - +23.0 ps (sign-off, func SS)
     - 0
     - -4.5 ps func FF, -46.7 ps shift SS
     - 0
     - 0 router, deck: none outside the stock classes
     - 60.3% of 30,464 um2, 1,818 hold buffers
     - full-p1
   * - full-p1 repaired
     - dfbf7b0 (repair and finish)
     - post-route repair with the changed nets routed alone, whole sign-off (SIGNOFF FAIL)
     - +25.8 ps (sign-off, func SS)
     - 0
     - +5.2 ps func FF, +7.2 ps shift SS
     - 0
     - 7 router rules and 2 M3.S.6 markers at the repair's routes
     - 40,084 cells, 1,841 hold buffers
     - full-p1
   * - route-probe
     - 5439508
     - first router iteration on 50 um windows, one suspect removed at a time
     - -
     - -
     - -
     - -
     - rail stacks 24% of the CPU, M2 markers from the rows
     - -
     - route-probe
   * - repair-p2
     - 85cf17c to 2b6e01e (repair and ECO)
     - repair of run full-p1's route with the held check; sign-off's routing, drc and clocks only; three development ECOs
     - +25.8 ps (flow, func SS); ECO -7.0 ps with the updated rules
     - 0
     - +5.2 ps func FF, +7.2 ps shift SS (flow)
     - 0
     - one M2 corner spacing marker that the check missed by a name-reading fault, mended in 9b1b592
     - 40,084 cells
     - repair-p2
   * - release-1.0
     - f20ff59 to the route, 9d45e0e after it
     - make signoff from a fresh clone: vlt SIGNOFF PASS (and --release PASS); vlt_eco SIGNOFF FAIL on 2 M3 corner spacing sites and its missing record row
     - +25.8 ps (sign-off, func SS)
     - 0
     - +5.2 ps func and shift FF, +7.2 ps shift SS
     - 0
     - 0 router, 0 deck markers in the judged rules
     - 60.3% of 30,464 um2, 40,084 cells, 1,841 hold buffers
     - release-1.0
   * - release-eco
     - 185502c (ECO), 4a4b594 (--record), b26fcc6 (release runs)
     - the ECO again with eight held rounds: vlt_eco SIGNOFF PASS
     - +18.1 ps (sign-off, func SS, updated kit)
     - 0
     - +5.6 ps func and shift FF, +10.5 ps shift SS
     - 0
     - 0 router, 0 deck markers in the judged rules
     - 60.3%, 40,095 cells (11 added, 38 resized)
     - release-eco
   * - clean-22cd810
     - 22cd810
     - make signoff from a clean checkout and an empty build folder: vlt and vlt_eco SIGNOFF PASS, release 1.0's figures to the last digit
     - +25.8 ps (sign-off, func SS)
     - 0
     - +5.2 ps func and shift FF, +7.2 ps shift SS
     - 0
     - 0 router, 0 deck markers in the judged rules
     - 60.3% of 30,464 um2, 40,084 cells, 1,841 hold buffers
     - history
   * - tree-v3 to tree-t4
     - 22cd810 with working changes
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-trees
   * - tree-t5
     - 488ecb4
     - clock tree
     - +30.6 ps
     - 0
     - +6.8 ps FF
     - -
     - -
     - -
     - clock-trees
   * - release-1.1-r1
     - 488ecb4
     - sign-off, FAIL on clock slew (vlt); gatesim, one M2 marker (vlt_eco)
     - +15.6 ps (vlt_eco +1.8 ps)
     - 0
     - +5.2 ps FF
     - -
     - 0 judged markers (vlt)
     - 6,282.7 um2 cells
     - release-1.1-r1
   * - tree-grt
     - 02b914d
     - global route of release 1.0's tree and of t5, 3 threads
     - +30.3 ps (t5)
     - 0
     - +10.0 ps FF (t5)
     - -
     - -
     - -
     - clock-trees
   * - tree-t7
     - cf2b11b
     - global route, 3 threads
     - +30.0 ps
     - 0
     - +9.8 ps FF
     - -
     - -
     - -
     - clock-trees
   * - tree-t8
     - e912a62
     - global route, 3 threads
     - +30.7 ps
     - 0
     - +9.4 ps FF
     - -
     - -
     - -
     - clock-trees
   * - tree-t9
     - 6d96648
     - probe on t7's global route: leaf sizes swept, not built
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-trees
   * - tree-t11
     - 6d96648
     - global route of release 1.0's tree, chains latest leaf first, 4 threads
     - +30.9 ps
     - 0
     - +10.0 ps FF
     - -
     - -
     - -
     - clock-trees
   * - tree-t12
     - cdaca95
     - global route of release 1.0's tree, leaves given to one chain each, 3 threads
     - +30.1 ps
     - 0
     - +10.0 ps FF
     - -
     - -
     - -
     - clock-trees
   * - release-1.1-r2
     - 29320d4
     - sign-off, PASS (vlt, vlt_eco); --release PASS on both; release 1.1
     - +25.8 ps
     - 0
     - +5.2 ps FF
     - -
     - 0 (vlt)
     - 6,114.3 um2 cells
     - release-1.1-r2
   * - release-1.2-c1
     - 2e3da03 (33f3fa4 from the reports on)
     - sign-off, FAIL (vlt: routing, slack, record); vlt_eco not run
     - +31.6 ps
     - 0
     - -2.9 ps FF
     - -
     - 2 corner-spacing markers (vlt)
     - 6,073.1 um2 cells
     - release-1.2-c1
   * - release-1.2-s1
     - ad24e44 (71f7f13 from the repair on)
     - sign-off, FAIL (vlt, vlt_eco: routing, drc, record)
     - +24.0 ps
     - 0
     - +5.0 ps FF
     - -
     - 1 corner-spacing marker (vlt), 5 (vlt_eco)
     - 6,240.8 um2 cells
     - release-1.2-s1
   * - meco-m2
     - c06c858 (worktree), base of run release-1.2-s1
     - sign-off of vlt_meco, FAIL (routing, drc: the start's five markers; record: no rows)
     - +10.2 ps
     - 0
     - +4.7 ps FF
     - -
     - 5 corner-spacing markers, all the start's
     - 6,241.5 um2 cells, 19 spares used
     - meco-m2
   * - release-1.2
     - 630064d (branch release-1.2)
     - sign-off of vlt PASS, --release PASS; the ECO stopped in its functional stage's held rounds (15 markers after six rounds), vlt_eco not judged
     - +24.0 ps
     - 0
     - +5.0 ps FF
     - -
     - 0 (vlt)
     - 6,240.8 um2 cells
     - release-1.2
   * - release-1.2, fifth release run
     - ad64e80 (branch release-1.2)
     - sign-off, PASS (vlt, vlt_eco); --release PASS on both; release 1.2
     - +24.0 ps (vlt), +12.8 ps (vlt_eco)
     - 0
     - +5.0 ps FF (vlt), +6.3 ps FF (vlt_eco)
     - -
     - 0
     - 6,240.8 / 6,241.5 um2 cells
     - release-1.2
   * - meco-m3
     - f08e46b (clone), base of release 1.2's fifth release run
     - sign-off of vlt_meco, PASS
     - +12.0 ps
     - 0
     - +4.9 ps FF
     - -
     - 0
     - 6,241.5 um2 cells, 19 spares used
     - release-1.3
   * - release-1.4
     - a070f72 to 57f13ff (clone)
     - sign-off with --release: PASS (vlt, vlt_eco); vlt_eco first FAIL on one M2 corner-spacing marker, mended by the ECO's last stage
     - +30.2 ps (vlt), +9.3 ps (vlt_eco)
     - 0
     - +6.3 ps FF (vlt), +4.7 ps FF (vlt_eco)
     - 0 at global route
     - 0
     - 6,248.2 / 6,249.4 um2 cells
     - release-1.4

CI on a clean clone
-------------------

``.ci/run`` on a fresh clone of commit 2778a71 (the notes of issue 33,
documents only) with an empty HOME and the locked limits beside it passed all
twelve steps (``ci: 12 passed, 0 failed``) in 12 minutes, 06:44 to 06:56 on
2026-12-25.

``.ci/run`` on a fresh clone of commit e8e4fc3 with an empty HOME and the
locked limits beside it passed all twelve steps (``ci: 12 passed, 0
failed``) in 16 minutes, 05:46 to 06:02 on 2026-12-25; the spares step
failed the check on all four bad cases, ``spare_edge`` among them, as it
must.

``.ci/run`` on a fresh clone of commit f0da830 (the extended bench and the
second formal miter, which CI does not run) with an empty HOME and the
locked limits beside it passed all twelve steps (``ci: 12 passed, 0
failed``) in 16 minutes, 05:28 to 05:44 on 2026-12-25.

``.ci/run`` on a fresh clone of commit ce7fc72 with an empty HOME and the
locked limits beside it passed all twelve steps (``ci: 12 passed, 0
failed``) in 17 minutes, 04:40 to 04:57 on 2026-12-25, beside release 1.4's
views and release steps; the spares step ran the new bad case
``spare_clock_data`` (``the check failed on spare_clock_data, as it must``).

``.ci/run`` on a fresh clone of commit f155bc1 with an empty HOME and the
locked limits beside it passed all twelve steps (``ci: 12 passed, 0
failed``) in 13 minutes, 01:54 to 02:07 on 2026-12-25, beside release 1.4's
ECO; the function step's lock check passed (2 of 2).

``.ci/run`` on a fresh clone of commit b87640a with an empty HOME passed all
twelve steps (``ci: 12 passed, 0 failed``) in 16 minutes, 09:18 to 09:34 on
2026-12-24, beside release 1.3's run and release 1.2's release steps.

``.ci/run`` on a fresh clone of commit b80526b with an empty HOME passed all
twelve steps (``ci: 12 passed, 0 failed``), beside a 12-thread held-round
test.

``.ci/run`` on a clean clone passed all ten steps at commits 29320d4 and
8d2f215 (``ci: 10 passed, 0 failed``), the run of 8d2f215 with an empty
HOME in about 27 minutes beside other runs. Before 29320d4 its function
stage stopped with SIGNOFF ERROR on a signoff/pending row keyed
``vlt:clock_tree:insertion``, which names no check (history.rst).
``.ci/run`` of commits f243faa and 0a0e841 ran beside run release-1.2-c1,
and their results are not recorded, so none is recorded after 8d2f215.

``.ci/run`` on a fresh clone of commit 01d73e5 with an empty HOME passed all
ten steps in about 20 minutes (``ci: 10 passed, 0 failed``, 4 flow threads,
alone on the machine; the commits after it change only documents).
``make ci`` on a fresh clone with an empty build folder passed all ten steps
at commit 185502c in about 25 minutes (``ci: 10 passed, 0 failed``, 3 flow
threads beside the 12-thread ECO of run release-eco; the commits after it
change only documents, run records, signoff/pending and runs/signoff.csv).
It passed all ten steps
at commit 11c9e14 in 24 minutes (``ci: 10 passed, 0 failed``, 3 flow threads
beside the release run's 12-thread ECO; the commits after it change only
documents, run records and signoff/pending). It passed all ten steps
at commit dfbf7b0 in 24 minutes (``ci: 10 passed, 0 failed``, 4 flow
threads and 4 function jobs; the commits after it change only documents,
run records and signoff/pending). It passed at commit 5439508 in 23 minutes (``ci: 10 passed, 0 failed``, 2 flow threads
and 2 function jobs beside a 12-thread route).

``make ci`` on a fresh clone with an empty build folder passed all ten steps
at commit 3631a8c in 26 minutes (``ci: 10 passed, 0 failed``, 3 flow threads
and 3 function jobs beside a 12-thread route): the flow through global
placement 726 s, early sign-off 166 s, the floorplan check 62 s and its
three bad cases 195 s, the supply and grid-analysis bad cases 4 s and 9 s,
detailed placement 244 s, scan simulations 90 s, reset simulations 54 s,
and the function checks 1,550 s beside them. At commit 1d92774 the same
run failed one step: the floorplan check passed its missing-column case,
which commit 6f70124 mended.
``.ci/run`` on a fresh clone with an empty build folder passed all nine steps
at commit 3dc2ad3 in about 21 minutes (``ci: 9 passed, 0 failed``: the flow
through global placement 672 s, early sign-off 104 s, detailed placement
281 s, scan simulations 94 s, reset simulations 65 s, and the function
checks 1,237 s beside them). ``make ci`` on a fresh clone with an empty
build folder passed every step at commit 151df7b (``ci: 9 passed, 0 failed``, about 31 minutes with 3 flow
threads and the function checks at 4 jobs beside them, while a routing run
took 8 more cores; the new steps took 372 s for detailed placement, 120 s for
the scan simulations and 70 s for the reset simulations). ``.ci/run`` on a
fresh clone with an empty build folder passed every step at commits 8177146, dbefd30 (which added the supply check and its negative case),
8cf0346 (which added coverage) and e7d0c01 (which added the clock tree,
routing and finish targets, outside CI). At 8cf0346 (``ci: 6 passed, 0 failed``) the
function checks (lock, design, bench, coverage, mutants) took 701 s beside the
flow through global placement with the IR analysis (599 s), then the early
sign-off (about 80 s), the floorplan check (6 s) and the two negative cases
(14 s), about 12 minutes in all.
