Release 1.2
===========

Release 1.2 is the base for metal-only changes: release 1.1's design with
spare cells spread over the standard-cell area, and a bench that judges no
output before reset has acted. The RTL is release 1.1's.

Spare cells
-----------

The spare groups are placed at the detailed placement stage, after the
scan chains are stitched and the placement's repair is done, and legalized
with the logic (the specification, Spare cells). Attempt t14 took release
1.1's globally placed database through detailed placement and the clock
stage with them, and run release-1.2-s1 built them from an empty build
folder at commit ad24e44:

.. code-block:: text

   spares: 57 groups, 46 on the lattice and 11 beside registers out of its reach
   spares: 1026 cells, 114 of them flops
   PASS area             131.3 um2 of 5786.1 um2 of standard cells, 2.27% (1 to 3%)
   PASS distance         57 groups, 7758 registers, 0 further than 20 um, largest 15.17 um

.. figure:: img/release-1.2-s1-spares.png
   :width: 100%

   The placed block of run release-1.2-s1 with its 57 spare groups marked.

In run release-1.2-s1 the synthesized netlist, the floorplan and the
globally placed database are byte for byte those of run release-1.1-r2
(sha256 94bf8775a2859481, 9b83804d56a28367 and 48215c504259f39b), so the
stages before the spares equal release 1.1's.

Three faults were found on the way and mended before the run:

- The spare flops' clock pins had been left open, since the tie loop took
  only pins of signal type. Sign-off's structure check named the 114 pins as
  undriven on attempt t14's clock database.
- A spare flop with a tied clock is a register that no clock reaches, and
  the early sign-off of attempt t14 failed its constrained check on all 114
  (``registers are clocked in no mode``). The clock stage now hangs each on
  the nearest ``core_clk`` leaf, after which the same check passed.
- The first search for free rows for a group scanned every row for every
  candidate point and had not ended after several minutes. Rows are indexed
  by height now, and the whole insertion takes seconds.

Bench fault
-----------

The bench judged the AXI readies from its first csr step after time zero.
Its count of csr edges since the reset fell started at 2, and its startup
never pulled ``csr_rst_n`` low itself, so it took the readies to be in reset
once ``csr_clk`` had risen once. The csr synchronizer clears the slave only
on the third rising edge after the pin falls (the interface note, Resets).

We showed the fault on the gate-level benches that sign-off had built in
run release-1.1-r2 (release 1.1's final and synthesized netlists of
``vlt`` and ``vlt_eco``) and in run release-1.2-c1, with the bench as it
was. A start is chosen by ``+verilator+rand+reset+2 +verilator+seed+N``.
Seeds 1 to 500 at ``csr_phase`` 0 and 1, judged on the first 0.25 us of
each run, failed 56 of 6,000 starts over the six netlists. On ``vlt``'s
final netlist 10 of 500 failed at ``csr_phase`` 0 and 2 of 500 at
``csr_phase`` 1, so seeds 4 to 80, tried first, all passed. Seed 253 in
full:

.. code-block:: text

   cd /var/cache/vlt-rel11/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
     build/signoff/vlt/gatesim/final/obj/bench +verilator+seed+1 +test=counters +csr_phase=1 \
     +period_ns=0.943 +verilator+rand+reset+2 +verilator+seed+253
   BENCH FAIL cycle 2: AXI ready high for edge 4 (awready 1 wready 0 arready 1), while it must be low
   BENCH FAIL: 1 errors

In the netlist each ready is ``ready_q & u_csr_reset.sync_q[1]``. After one
csr edge ``sync_q[1]`` still holds the start value of ``sync_q[0]``, and
``ready_q`` holds what the start state gave it. A start fails when about six
bits line up (both csr synchronizer flops, the core synchronizer, the
initialization done flag, the busy flag low and the command phase not
waiting). The all-ones start does not.

The mended bench (commit ffbbc46):

- pulls both reset pins low itself before the first edge, so that its edge
  counts start at the real fall, and holds them for 10 ``core_clk`` cycles
  (5 ``csr_clk`` edges),
- judges the AXI readies low from the third csr edge after the fall
  through the second after the rise, and ``bvalid`` and ``rvalid`` one edge
  later at both ends,
- judges nothing of the core before its fifth edge after the fall, and
  ``out_valid`` from the value that edge leaves (it was judged from edge 11),
- in scan mode, judges the readies low from core edge 3 after the fall,
  where the old margin of 5 let a slave one csr edge late pass, and
- bounds the first access after a core reset: it must be accepted within
  three ``core_clk`` edges of ``in_ready`` rising. The interface note gives
  no count for this. The bound follows from ``STATUS.READY`` rising with
  ``in_ready`` and the ready outputs coming from flops.

A csr synchronizer one flop longer (tests/cases/csr_reset_late.patch) is a
sign-off fault with ``fails = "bench"``, and CI runs ``--only faults``. By
hand it failed ``test=csr_reset`` with ``AXI ready high for edge 4315``,
``the first read after the csr reset was accepted 9 cycles after csr_rst_n
rose`` and ``AXI response valid for edge 5103``. A core synchronizer of
five flops, tried by hand only, failed ``test=core_reset`` with ``in_ready
high on edge 5101, 5 edges after core_rst_n fell``.

With the mended bench, in a scratch copy of the project:

- ``--only lock,design,bench,coverage,mutants`` passed (bench 15 of 15,
  coverage 3 of 3, mutants 2 of 2, 4 min 33 s). The one survivor is mutant
  106 (``load_first``), which ``make formal`` proves equivalent.
- ``--only faults`` passed on the clean design in 2 min 52 s.
- The bench rebuilt against release 1.1's final netlist passed 66 of 66
  runs: the four standard starts of all 11 tests and the twelve starts that
  had failed.
- Seeds 1 to 500 at both csr phases, judged on the first 0.4 us, gave no
  failure, where the old bench failed 12 of the same 1,000.

Weaknesses seen and left:

- RTL runs start from zeros, so only gate-level runs exercise power-up, and
  each late reset is caught by one test alone.
- No test drives ``csr_rst_n`` with ``scan_mode`` high.
- In scan mode the RTL keeps the readies high for one or two csr edges after
  the core logic is in reset, while the interface note says every ready is
  low in the core reset. The bench allows it.
- The 262-cycle bound on ``in_ready`` leaves one cycle of slack (the design
  takes 261).

Release run
-----------

One ``make signoff`` of commit 630064d (branch release-1.2) from a fresh
clone with an empty build folder (``/var/cache/vlt-rel12/main``), begun at
13:24 with the default thread counts (8 for the stages, 12 for the detailed
router and the repair rounds, 8 sign-off jobs). Commit 630064d is run
release-1.2-s1's commit with the spare fallback (a04f038), the held rounds'
fix (3f18719) and the record renewed from the trial (630064d)
(runs/release-1.2-s1.rst).

What ran beside it: metal-only ECO trial m2 (3 threads, 13:34 to 16:40,
runs/meco-m2.rst) and its ``--record`` run (3 jobs, to about 16:35), and,
once ``vlt`` had passed, the release steps of ``vlt`` below (3 jobs, and
the views at 2 threads).

The synthesized netlist, the floorplan, the global and detailed placement
and the routed database are byte for byte those of run release-1.2-s1
(sha256 94bf8775a2859481, 9b83804d56a28367, 48215c504259f39b), so the
stages before the spares equal release 1.1's as well. The detailed route
took 1 h 42 min on 12 threads (18.3 CPU hours, peak 22.7 GB).

Held rounds of the functional repair (the check now covers each net's wire):

.. code-block:: text

   round 1: held_check: FOUND 3 markers and 0 router violations, 6 nets to route again
   round 2: held_check: FOUND 4 markers and 0 router violations, 6 nets to route again
   round 3: held_check: FOUND 6 markers and 0 router violations, 5 nets to route again
   round 4: FAIL Corner Spacing on M3 at 82.6380 69.6880 82.6560 69.6910: net2619 net6664
   round 4: held_check: FOUND 1 markers and 0 router violations, 2 nets to route again
   round 5: held_check: 14 nets, 1 windows, 169 markers, 0 where the nets meet others
   round 5: held_check: PASS

Round 4 found the marker that run release-1.2-s1 had left to sign-off.

Verdict of ``vlt``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  faults       1 of 1 items passed, 114 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check is applicable now: the csr synchronizer one flop longer
failed the bench.

Worst paths of ``vlt``, from sign-off's timer reports
(build/signoff/vlt/timing/MODE/CORNER):

.. code-block:: text

   func  SS setup: command_index[2]_reg -> result[66]_reg, slack 0.0240 ns
   func  SS hold:  s3_desc[230]_reg -> u_etype.entry[1933]_reg, slack 0.0215 ns
   func  FF hold:  u_macvlan.u_way0.write_reg -> u_macvlan.u_way0.g_macro.u_macro, slack 0.0050 ns
   shift SS setup: core_rst_n -> in_ready (maximum delay), slack 3.6200 ns
   shift SS hold:  core_rst_n -> u_core_reset.sync_q[0]_reg, slack 0.0098 ns
   shift FF hold:  u_macvlan.u_way0.write_reg -> u_macvlan.u_way0.g_macro.u_macro, slack 0.0050 ns

The setup path is release 1.1's: the command index through two levels of
fanout buffers of 24 loads (``fanout5530``, ``fanout5330``) to the result
register, 33 cells.

.. figure:: img/release-1.2-spares.png
   :width: 100%

   The placed block of the release run with its 57 spare groups marked.

Clock report of ``vlt`` (make reports), against release 1.1's run
release-1.1-r2:

.. code-block:: text

   target                              corner  release 1.2  release 1.1  target
   core_clk skew                       SS            108.7         98.4    40.0
   core_clk skew                       FF             71.3         69.7    25.0
   core_clk mean insertion             SS            361.7        365.9   300.0
   core_clk and csr_clk means apart    SS             16.3         10.5    15.0
   clock slew at any sink              SS             65.4         49.0    60.0
   clock slew at any sink              TT             54.6         40.0    60.0
   hold buffers                                       1802         1841

The worst clock slew is now at a spare flop's clock pin (``spare_g30_dff_1``
at SS, ``spare_g33_dff_1`` at TT and FF): the spare flops hang on the
nearest ``core_clk`` leaf after the tree is built, and no repair sizes
their wire. Sign-off's clocks check passed (its slew limit holds at TT),
but two of release 1.1's own tree targets that release 1.1 met are missed
now: the clock slew at SS (65.4 against 60 ps) and the trees' means apart
at SS (16.3 against 15 ps).

Release steps of ``vlt``
^^^^^^^^^^^^^^^^^^^^^^^^

In the release clone at commit 630064d, beside the ECO (3 jobs each):

.. code-block:: text

   signoff run signoff/vlt.toml --release      SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make views check-views (2 threads)          the views were written and check_views.py passed (11 views, 655 pins alike
                                               in 6 views); the SDC views' check FAILED in all four sessions:
     check_sdc_views: 503 failures in build/vlt/views, func_SS: 655 ports, worst setup difference 1.047 ps (in_ethertype[1]), worst hold difference 0.943 ps (in_ethertype[4])
     check_sdc_views: 503 failures in build/vlt/views, func_FF: 655 ports, worst setup difference 0.614 ps (in_ethertype[4]), worst hold difference 1.048 ps (in_meta[68])
     check_sdc_views: 532 failures in build/vlt/views, shift_SS: 655 ports, worst setup difference 1.047 ps (in_ethertype[0]), worst hold difference 0.943 ps (in_ethertype[4])
     check_sdc_views: 534 failures in build/vlt/views, shift_FF: 655 ports, worst setup difference 0.614 ps (in_ethertype[2]), worst hold difference 1.048 ps (in_meta[68])

The SDC views count every port delay from one register's clock pin, the
register whose arrivals lie nearest the flow's reference at both SS and FF
(scripts/write_views.tcl). No register of the release run lies within 1 ps
of both: the nearest, ``u_etype.entry[1121]_reg``, is 1.047 ps off
(release 1.1: 0.832 ps), and the check allows 1.0 ps. The spare flops on
the leaves moved the clock arrivals; whether they moved this figure was not
looked into. The check and its bar are left as they are, and the views of
``vlt`` stand as a listed miss. ``signoff run signoff/vlt.toml --record`` then gave ``SIGNOFF PASS vlt:
29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` and
renewed four ``vlt`` rows of runs/signoff.csv (setup 0.025772 to 0.024025
ns, hold 0.005242 to 0.005021 ns, power 109.695 to 109.753 mW, wire length
456,210 to 457,772 um), commit c85aa59 on branch release-1.2.

The ECO in the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^

The held rounds of the ECO's functional stage, each routing again every net
named by a marker so far in the stage (about 10 minutes a round here, with
the release steps beside it), did not converge:

.. code-block:: text

   round 1: held_check: FOUND 96 markers and 0 router violations, 128 nets to route again
   round 2: held_check: FOUND 44 markers and 0 router violations, 62 nets to route again
   round 3: held_check: FOUND 25 markers and 0 router violations, 38 nets to route again
   round 4: held_check: FOUND 15 markers and 0 router violations, 23 nets to route again
   round 5: held_check: FOUND 27 markers and 0 router violations, 26 nets to route again
   round 6: held_check: FOUND 15 markers and 0 router violations, 26 nets to route again

On the copy of run release-1.2-s1's database the same rule had cleared the
four markers left after nine rounds in three; from the start of the stage
the growing set of nets routed again keeps making new markers. After eight
rounds the stage goes on and sign-off judges what is left, so ``vlt_eco``
is expected to fail routing and DRC. The run had not reached the sign-off
of ``vlt_eco`` when this session's work was landed, and it was stopped
there; release 1.2 is therefore not signed off.

The metal-only ECO's rounds, which route again only the nets that the stage
routed and put an obstruction over each marker, went from 26 to 8 to 0
markers in trial m2 (runs/meco-m2.rst). The flow's own stages can take that
rule with ``HELD_MOVE=stage`` (commit 31602de); a test on this run's 7_1_swap
database at 12 threads (/var/cache/vlt-e2) reproduced round 1's 96 markers,
and its first stage-only route, with 96 obstructions and 84 of the marked
nets held, was still clearing 27 router violations after more than 25
minutes when it was stopped. The obstructions may block pin access there;
that was not looked into. The next release run of release 1.2 needs held
rounds that converge, tried first on that database.

Second release run
------------------

Branch release-1.2 (commits a04f038, 3f18719, 630064d and c85aa59) was not
merged into main, and it was lost with the machine that held it; so were
every build folder of the runs above. The branch is rebuilt as one commit,
2fc8b86, on release-1.2-base (71f7f13), and merged into main with main's
content kept (3ee0745), so that it stays reachable:

- from main, as they were landed there: the spare fallback
  (flow/vlt/spares.tcl), the held rounds' wire windows
  (flow/lib/changed_route.tcl), the union of marked nets and the stage-only
  mode (scripts/repair.mk, scripts/eco.mk, flow/lib/held_check.tcl,
  flow/lib/held_reroute.tcl), and runs/signoff.csv without its
  ``vlt_meco`` rows, so ``vlt``'s flow is the first release run's;
- new: the ECO's held rounds take the partners rule. Each round routes
  again the nets of this round's markers and every net that one of them met
  in an earlier marker of the stage (held_check writes each marker's nets
  to partners.txt). Under the union, the first release run's functional
  stage went from 96 markers to 44, 25, 15, 27 and 15, each larger set
  meeting new held wires; under the old rule of this round's nets alone,
  run release-1.2-s1 ended after nine rounds on four markers whose nets
  swung between pairs. The partners rule routes such a pair together
  with the net it met before, as the union does, while the set stays near
  this round's. The rule was checked with stand-in check and route
  commands (the routed set of each round, as above) but not on a database
  before this run. The rounds' count is 12 (was 8);
- ``make signoff`` runs ``vlt``'s sign-off beside the ECO, whose stages
  start from ``vlt``'s final database.

One ``make signoff`` of commit 2fc8b86 from a fresh clone with an empty
build folder (/var/cache/vlt-rel12) began at 20:29 with the default thread
counts, alone on the machine. This machine is faster than the last one:
the detailed route took 45 minutes (20:43 to 21:28) on 12 threads.

- The synthesized netlist, the floorplan and the global placement have the
  first run's digests (sha256 94bf8775a2859481, 9b83804d56a28367,
  48215c504259f39b).
- ``vlt``'s held rounds repeated the first run's: 3, 4, 6 and 1 markers,
  then the check passed in round 5 (functional repair); the shift repair's
  check passed in round 1.
- ``SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels`` (22:06), with the first run's figures (setup 0.024025
  ns, hold 0.005021 ns, power 109.75 mW, wire length 457,772 um, cell area
  6,240.8 um2), so ``--record`` had no row to renew.
- ``make views check-views`` (2 threads): check_views.py passed (11 views,
  655 pins alike in 6 views); the SDC views' check failed again,
  ``func_SS: 655 ports, worst setup difference 1.047 ps``.
- The ECO's functional stage, under the partners rule, did not converge:

.. code-block:: text

   round  1: 96 markers, 128 nets routed again
   round  2: 44 markers,  90 nets
   round  3: 26 markers,  53 nets
   round  4: 17 markers,  46 nets
   round  5: 21 markers,  47 nets
   round  6:  7 markers,  28 nets
   round  7:  9 markers,  17 nets
   round  8:  5 markers,  12 nets
   round  9: 10 markers,  14 nets
   round 10:  2 markers,   7 nets
   round 11:  7 markers,   9 nets
   round 12:  2 markers,   7 nets
   round 13:  6 markers (check only; "markers are left after 12 rounds")

Some markers came back where an earlier round had left them:
``_30146_`` and ``net3381`` at M2 67.703 49.500 um in rounds 4 and 10,
``_13828_`` and ``_19085_`` at M3 67.770 49.001 um in rounds 9 and 11.
The router routes a net again on the same tracks when nothing near it has
changed, and it does not keep corner spacing or the end-of-line rules
against the held wires, so the same marker comes back.

A copy of the stage's database after round 9's route (/var/cache/vlt-tb,
4 threads) was taken through the loop with an obstruction over each of the
round's markers, grown by 0.05 um, in a route that frees both nets:

.. code-block:: text

   round 1: held_check: FOUND 2 markers and 0 router violations, 4 nets to route again
   round 1: held_reroute: 2 obstructions over the markers
   round 1: held_reroute: 4 nets routed again, 0 more near the markers, 0 violations, 82 s
   round 2: held_check: PASS

The run was stopped at 22:45, in the extraction after round 13's check,
with ``vlt``'s ``--release`` under way, and commit b3e41a5 adds the
obstructions to the ECO's rounds once a round finds at most 30 markers
(scripts/repair.mk, ``HELD_BLOCK_MARKERS``). Obstructions over the 96
markers of a first round had left the router's violations unresolved after
25 minutes in the stage-only test above, so they wait until the markers
are few.

Third release run
-----------------

One ``make signoff`` of commit b3e41a5 (branch release-1.2, merged into
main) from a fresh clone with an empty build folder
(/var/cache/vlt-rel12c) began at 22:46 with the default thread counts,
alone on the machine.

- Time by stage: synthesis and floorplan to 22:46, global placement to
  22:50, detailed placement with the spares to 22:51, clock tree to 22:57,
  global route to 23:00, detailed route (12 threads) to 23:43, repair and
  held rounds to about 23:58, finish, reports, scan and reset simulations
  and the formal check to about 00:07. ``vlt``'s sign-off then ran beside
  the ECO and ended at 00:19.
- ``vlt``'s held rounds repeated the first run's again (3, 4, 6, 1, then
  PASS in round 5; the shift repair's check passed in round 1), and
  ``SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels`` with the same figures (setup 0.024025 ns, hold 0.005021 ns,
  power 109.75 mW, wire length 457,772 um, cell area 6,240.8 um2).
- ``make views`` on it: check_views.py passed; the SDC views' check failed
  in all four sessions as in the first run (func_SS and shift_SS setup
  1.047 ps, func_FF and shift_FF hold 1.048 ps, against 1.0 ps).
- The ECO's functional stage repeated the second run's first two rounds
  (96 markers, then 44), and the obstructions made it worse:

.. code-block:: text

   round 3: 26 markers; 26 obstructions; 53 nets routed again, 8 router violations
   round 4: 24 markers and 8 router violations (shorts between an obstruction
            and a net at its pin, end-of-line); no obstructions (32 > 30);
            63 nets and 41 near the violations routed again, 0 violations
   round 5: 26 markers; 26 obstructions; 64 nets routed again, 17 router violations (726 s)
   round 6: 27 markers and 17 router violations, 13 of them shorts on M2

The obstructions were drawn over the router's violations as well as the
markers, and over pins that the nets routed again had to reach. The run
was stopped at 00:55, in round 6, since it could not reach sign-off with
the router's violations left. ``vlt``'s ``--release`` was stopped with it.

Commit a8fbc44 keeps the obstructions off the router's violations (only
markers where nets meet others), off every round whose route left a
violation, and off the pins of the nets routed again (their boxes on any
layer), and it put them in only once a round found at most 10 markers.

Test of that rule on the third run's stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage's database after round 4's route (26 markers, no router
violation; /var/cache/vlt-tb/c4.odb) was taken through the loop of
scripts/repair.mk at commit a8fbc44 with up to 30 markers allowed for the
obstructions, the partners rule, 12 threads, alone on the machine (00:55
to 01:10):

.. code-block:: text

   round 1: held_check: FOUND 26 markers and 0 router violations, 43 nets to route again
   round 1: held_reroute: 9 obstructions over the markers, 17 left out over pins of the nets routed again
   round 1: held_reroute: 43 nets routed again, 0 more near the markers, 0 violations, 157 s
   round 2: held_check: FOUND 13 markers and 0 router violations, 21 nets to route again
   round 3: held_check: FOUND 10 markers and 0 router violations, 12 nets to route again
   round 3: held_reroute: 1 obstructions over the markers, 9 left out over pins of the nets routed again
   round 4: held_check: FOUND 3 markers and 0 router violations, 5 nets to route again
   round 5: held_check: FOUND 3 markers and 0 router violations, 6 nets to route again
   round 5: held_reroute: 1 obstructions over the markers, 2 left out over pins of the nets routed again
   round 6: held_check: PASS

Most markers lie over a pin of a net routed again, which is where the
third run's obstructions had made shorts. Commit 40963d8, release 1.2's
candidate, sets the bound back to 30 markers with these exclusions. The
test started from a state that the third run's own obstructions had
shaped, so it shows that the rule adds no router violation and clears
markers there, not that a whole stage converges from its first round;
that is for the next release run. In a run at 40963d8 the first two
rounds equal the runs above (96 and 44 markers), and the third round's 26
markers take the obstructions.

Test of candidate 40963d8 from the stage's start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the third run's 7_1_swap database, the ECO's functional repair
(flow/eco/repair.tcl) and then the held rounds of commit 40963d8 (partners
rule, obstructions over up to 30 markers kept off pins and router
violations, 12 threads, /var/cache/vlt-rel12c/main/build/vlt_eco_t),
begun at 01:12 and stopped at 01:41 after round 5's check, before this
session's work was landed:

.. code-block:: text

   round 1: held_check: FOUND 96 markers and 0 router violations, 128 nets to route again
   round 1: held_reroute: 128 nets routed again, 0 more near the markers, 0 violations, 299 s
   round 2: held_check: FOUND 44 markers and 0 router violations, 62 nets to route again
   round 2: held_reroute: 90 nets routed again, 0 more near the markers, 0 violations, 272 s
   round 3: held_check: FOUND 26 markers and 0 router violations, 34 nets to route again
   round 3: held_reroute: 7 obstructions over the markers, 19 left out over pins of the nets routed again
   round 3: held_reroute: 53 nets routed again, 0 more near the markers, 0 violations, 184 s
   round 4: held_check: FOUND 17 markers and 0 router violations, 26 nets to route again
   round 4: held_reroute: 48 nets routed again, 0 more near the markers, 0 violations, 135 s
   round 5: held_check: FOUND 20 markers and 0 router violations, 26 nets to route again

The obstructions now leave no router violation, but rounds 4 and 5 found
about as many markers as the partners rule alone did (17 and 21), so the
rule is not shown to converge from the stage's start, and a release run at
40963d8 may end with markers left as the runs above did. If it does not, the next step
to consider is a full detailed route of the ECO's database once the held
rounds end with markers left (about 45 minutes on this machine, with every
wire free to move). That was not tried.

A plain detailed route of the ECO's database (test)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fallback named above was tried on the stage's database at the end of
that test (after round 4's route, 20 markers where nets meet others, no
router violation; /var/cache/vlt-plain, 12 threads, alone): one
``detailed_route`` in a session of its own, every net free and routed,
``-droute_end_iter 1`` (iterations 0 and 1), 02:49 to 03:15.

- It took 1,527 s, and it changed no wire: each net's shapes were compared
  before and after (41,847 nets, the same length and shapes).
- Its own report held 969 violations, the same after both iterations: 961
  ``Metal Spacing`` on M1 to M6, 929 of them naming a clock net (the
  tree's non-default spacing against the supply rails and neighbours,
  which sign-off does not apply and which passed there), and 8 end-of-line
  reports at the two markers ``net5665`` / ``clknet_0_u_etype.g_entry[10]``
  and ``net2655`` / ``u_xlate.u_way3.read_data[17]``. The router's report
  named none of the other 18 markers, all of them corner spacing.
- A first try with 20 iterations was stopped in iteration 2, since each
  iteration took 12 to 13 minutes over the same 969 reports.

So a plain route does not clear what the held rounds leave: the router
keeps the wires it reads, and its own check does not see the corner
spacing that the check (``check_drc``, flow/lib/held_check.tcl) finds.

The two end-of-line markers lie where a net routed again lands a via on
the same M4 track as a held via stack at a clock buffer's output
(``clkbuf_0_u_etype.g_entry[10]``, BUFx12) and as a macro's read-data pin.
Both are over a cell's M1 pin, so the candidate's rule had left them
without an obstruction.

Test of the pin layer rule
^^^^^^^^^^^^^^^^^^^^^^^^^^

Held_reroute now keeps an obstruction off a pin only on the pin's own
routing layers and the layer above them, where the router lands its
access via; over an M1 pin, markers on M3 and above are obstructed. The
loop of scripts/repair.mk (partners rule, obstructions over up to 30 of
this round's markers, 12 threads, /var/cache/vlt-t5) ran on a copy of the
from-start test's database after round 4, checking first around the 303
nets that the stage had routed so far (03:17 to 03:36):

.. code-block:: text

   round 1: FOUND 20 markers, 0 router violations; 18 obstructions, 2 left out over pins; 26 nets routed again, 0 violations
   round 2: FOUND  9 markers; 6 obstructions, 3 left out; 24 nets, 0 violations
   round 3: FOUND  5 markers; 2 obstructions, 3 left out; 10 nets
   round 4: FOUND  3 markers; 2 obstructions, 1 left out; 9 nets
   round 5: FOUND  2 markers; 1 obstruction, 1 left out; 7 nets
   round 6: FOUND 10 markers; 6 obstructions, 4 left out; 11 nets
   round 7: FOUND  4 markers; 3 obstructions, 1 left out; 11 nets
   round 8: FOUND  4 markers (stopped)

No obstruction made a router violation, but the markers moved about
instead of ending. From round 5 on they lay in the read-data pins of the
north macro banks (y 92 to 94 um): each marker routed again both its nets,
the held partner too (most of them a macro's read-data net), and about
every second net routed again met a held wire somewhere new. One marker
came back where round 2 had found it (``net5660`` and
``u_xlate.u_way3.read_data[13]`` on M3 at 64.818 92.203 um), since the
obstruction lasted only for its own round.

The movers rule
^^^^^^^^^^^^^^^

Commit 8865c4e (branch release-1.2, and main at 0468fbd) gives the ECO's
stages the movers rule (scripts/held_movers.py, scripts/repair.mk):

- each marker routes again only its nets that the last route routed; the
  other net keeps its wire, unless the same nets met in an earlier round
  of the stage, which then all move;
- once a round finds at most 30 markers and its route left no router
  violation, the obstructions go over every marker found in such rounds
  of the stage, not only this round's;
- a round with router violations routes again every net of its markers,
  and the nets near the violations, without obstructions, as before;
- obstructions keep the pin layer rule above.

On the files of the from-start test, the rule would route 44 nets again
for round 1's 96 markers (the partners rule routed 128), and 26, 14, 12
and 12 in rounds 2 to 5 against 90, 53, 48 and 47. held_movers.py was seen
to fail on a marker that names none of the routed nets. The rule was not
run on a database before the fourth release run.

Fourth release run
------------------

One ``make signoff`` of commit 8865c4e (branch release-1.2, the movers
rule) from a fresh clone with an empty build folder
(/var/cache/vlt-rel12d) began at 03:36:40 with the default thread counts,
alone on the machine, and ended at 06:09:37 with ``make`` failing on the
ECO's sign-off.

- Time by stage (each stage's database written): synthesis and floorplan
  03:37, global placement 03:41, detailed placement with the spares
  03:42, clock tree 03:48, global route 03:51, detailed route (12 threads)
  04:36, functional repair and its held rounds 04:52, shift repair 04:55,
  final database 04:56, reports, scan and reset simulations and the formal
  check to about 05:01. ``vlt``'s sign-off then ran beside the ECO and
  ended at 05:18. The ECO: swap 05:02, functional repair to about 05:10,
  its held rounds to 05:54, shift repair and finish 05:56, the ECO's
  reports, checks and simulations, then its sign-off to 06:09.
- The synthesized netlist, the floorplan and the global placement have
  the first run's digests again (94bf8775a2859481, 9b83804d56a28367,
  48215c504259f39b), and ``vlt``'s held rounds repeated the first run's (3,
  4, 6, 1, then PASS in round 5; the shift repair's check passed in round 1).
- ``SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels`` with the first run's figures (setup 0.024025 ns, hold 0.005021
  ns, power 109.75 mW, wire length 457,772 um, cell area 6,240.8 um2).
  ``signoff run signoff/vlt.toml --release`` (3 jobs, 05:40 to 06:07)
  passed with the same verdict.
- ``make views``: the SDC views' check failed as before
  (``func_SS: 655 ports, worst setup difference 1.047 ps``).
- The ECO's functional repair: 7 cells added, 64 resized, none moved or
  removed; 162 nets routed. Its held rounds under the movers rule:

.. code-block:: text

   round  1: 96 markers, 44 nets routed again (the partners rule routed 128)
   round  2: 93 markers, 120 nets (most pairs had met in round 1, so both moved)
   round  3: 39 markers, 28 nets
   round  4: 45 markers, 54 nets
   round  5: 21 markers; 17 obstructions, 4 left out over pins; 21 nets
   round  6: 10 markers; 23 obstructions, 8 left out; 18 nets
   round  7:  5 markers; 30 obstructions, 6 left out; 9 nets
   round  8:  1 marker (net5259, net5482 on M2 at 76.816 51.732 um); 2 nets
   round  9:  1 marker (_18584_, net5482 on M2 at 76.739 51.624 um); 2 nets
   round 10:  1 marker, as round 8
   round 11:  1 marker, as round 9
   round 12:  1 marker, as round 8
   round 13:  1 marker, as round 9 (check only): "markers are left after 12 rounds"

  No round's route left a router violation. From round 8 net5482 swung
  between its two partners: each round moved it with the one partner of
  that round's marker, and the marker lies on M2 over a cell's M1 pin,
  where no obstruction goes. The shift repair changed nothing.
- ``SIGNOFF FAIL vlt_eco (not signed off): 28 passed; failed: routing,
  drc; not applicable: antenna, rebuilt, levels, faults``. Both failures
  are that one marker: ``fail rules/Corner_Spacing/M2: 1 ... _18584_ and
  net5482 at 76.740 51.633 um`` and ``fail rule/M2.S.6: 1 of 'Min.
  corner-to-corner spacing between two M2 : 20nm' at (76.74, 51.63)``.
  Every other check passed, the record's bands among them: setup at SS
  +12.7 ps, hold at FF +6.1 ps, power 110.03 mW, wire length 457,832 um,
  cell area 6,241.5 um2, ``eco_changed_pct`` 0.1729 (7 added, 64 resized),
  0 banned instances (``make check-eco``), every spare as placed.

Test of the movers rule with earlier partners
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

held_movers.py now moves a pair that met before with every net that
either of them met in an earlier round of the stage. The loop of
scripts/repair.mk, with this rule, continued on a copy of the fourth run's
functional stage after its round 12 route, with that stage's marker
history (partners and obstructions; /var/cache/vlt-t6, 12 threads, beside
the run's own sign-off, 05:55 to 05:59):

.. code-block:: text

   round 13: 1 marker (_18584_, net5482); 33 obstructions, 9 left out; 5 nets routed again
             (_18584_, _19084_, net4187, net5259, net5482), 0 violations
   round 14: 1 marker (net3397, net4187 on M2 at 79.853 51.462 um); 8 nets
   round 15: 1 marker (net5259, net5482 on M2 at 76.816 51.732 um); 5 nets
   round 16: held_check: PASS

Commit ad64e80 takes this rule and 20 rounds instead of 12 (the late
rounds take about a minute each). It has not run on a whole stage: the
fifth release run below is its first.

Fifth release run: release 1.2
------------------------------

One ``make signoff`` of commit ad64e80 (branch release-1.2) from a fresh
clone with an empty build folder (/var/cache/vlt-rel12e/main), with the
default thread counts (8 for the stages, 12 for the detailed router and the
repair rounds, 8 sign-off jobs), alone on a new machine. A first start of
this run at 06:03 the same morning was lost with the machine that held it;
this one began at 06:26:41 and ended at 08:42:31 (2 h 16 min) with ``make``
exiting 0:

.. code-block:: text

   SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit ad64e80 is release 1.2.

- Time by stage (the time each stage's database was written): synthesis
  and floorplan 06:27, global placement 06:30, detailed placement with the
  spares 06:31, clock tree 06:36, global route 06:39, detailed route (12
  threads) 07:19, functional repair and its held rounds 07:35, shift
  repair 07:38, final database and GDS 07:38; reports, scan and reset
  simulations and the formal check to about 07:42. ``vlt``'s sign-off ran
  beside the ECO and ended at 07:55. The ECO: swap 07:42, functional repair
  to 07:54, its held rounds 07:54 to 08:26, shift repair and finish 08:28,
  then the ECO's reports, checks, simulations and sign-off to 08:42.
- The synthesized netlist, the floorplan and the global placement have
  the earlier runs' digests (94bf8775a2859481, 9b83804d56a28367,
  48215c504259f39b), so release 1.2's stages before the spares equal
  release 1.1's. The detailed placement, clock and routed databases begin
  bbb2a3475b5b85bb, f78870e7d16ac620 and e05c2114ece3c9f9.
- ``vlt``'s held rounds: 3, 4, 6 and 1 markers, PASS in round 5, as in
  every release run; the shift repair's check passed in round 1. Its
  figures are the first run's (setup 0.024025 ns, hold 0.005021 ns).
- The ECO's functional repair: 7 cells added, 64 resized, none moved or
  removed, 162 nets routed. Its held rounds under the rule of commit
  ad64e80:

.. code-block:: text

   round  1: 96 markers, 44 nets routed again
   round  2: 93 markers, 124 nets
   round  3: 44 markers, 42 nets
   round  4: 41 markers, 72 nets
   round  5: 38 markers, 36 nets
   round  6: 33 markers, 52 nets
   round  7: 24 markers; 21 obstructions, 3 left out over pins; 39 nets
   round  8:  9 markers; 27 obstructions, 6 left out; 30 nets
   round  9:  3 markers; 34 obstructions, 2 left out; 5 nets
   round 10:  1 marker; 1 net
   round 11:  1 marker; 3 nets
   round 12: held_check: PASS

  Rounds 1 and 2 found what the fourth run's did; from round 3, where
  pairs that had met before first moved with their earlier partners, the
  rounds differ from the fourth run's. No round's route left a router
  violation. The shift repair's check passed in round 1.
- The ECO's database lists 131,771 instances under scripts/base_cells.tcl
  with sha256 155e6aaafe4288bf0bacde161efb81a2476e758d90383f43242e1dfb25ec3234,
  the fourth run's digest, as the held rounds move only wires. This is
  eco/base_cells.sha256, against which ``make meco`` checks its rebuilt
  base.

Sign-off's figures of the two levels (report.json of each):

.. code-block:: text

   figure                           vlt          vlt_eco
   setup func SS / TT / FF (ps)     +24.0 / +255.7 / +309.4    +12.8 / +243.4 / +305.0
   hold func SS / TT / FF (ps)      +21.5 / +12.4 / +5.0       +20.3 / +11.3 / +6.3
   setup shift SS / FF (ps)         +3,620.0 / +3,758.5        +3,617.4 / +3,755.9
   hold shift SS / FF (ps)          +9.8 / +5.0                +8.2 / +6.3
   placed cells                     41,065       41,072 (7 added, 64 resized; 0.1729%)
   cell area (um2)                  6,240.8      6,241.5
   utilization                      60.68%       60.68%
   power / clock power (mW)         109.75 / 4.60              110.03 / 4.70
   wire length (um)                 457,772      457,838
   IR drop, worse rail              1.18% (8.28 mV)            1.18% (8.28 mV)
   clock slew (sign-off, ps)        54.6         56.2

Worst paths, from sign-off's timer reports
(build/signoff/LEVEL/timing/MODE/CORNER):

.. code-block:: text

   vlt      func  SS setup: command_index[2]_reg -> result[66]_reg, slack 0.0240 ns
   vlt      func  SS hold:  s3_desc[230]_reg -> u_etype.entry[1933]_reg, slack 0.0215 ns
   vlt      func  FF hold:  u_macvlan.u_way0.write_reg -> u_macvlan.u_way0.g_macro.u_macro, slack 0.0050 ns
   vlt_eco  func  SS setup: command_index[8]_reg -> result[27]_reg, slack 0.0128 ns
   vlt_eco  func  FF setup: u_core_reset.sync_q[3]_reg -> in_ready, slack 0.3050 ns
   vlt_eco  func  SS hold:  s3_desc[230]_reg -> u_etype.entry[1933]_reg, slack 0.0203 ns
   vlt_eco  func  FF hold:  u_macvlan.u_way0.write_reg -> u_macvlan.u_way0.g_macro.u_macro, slack 0.0063 ns
   vlt_eco  shift SS hold:  core_rst_n -> u_core_reset.sync_q[0]_reg, slack 0.0082 ns

``vlt_eco``'s setup path at SS is the command index again, in ten data
cells: the index register, a placement buffer, an inverter, a second
placement buffer, ``fanout5643`` (18 loads) and ``place3415`` (21 loads),
then the table read-back's NAND2, OA211 and two AO221 to the result
register. The kit update's 10% more wire capacitance takes it from +24.0
to +12.8 ps.

The run's picture of the placed spares (build/vlt/reports/3_place.png,
drawn by flow/lib/layout_image.py in ``make place``) is byte for byte
img/release-1.2-spares.png above.

Release steps of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the run's clone at commit ad64e80, after ``make`` ended (3 sign-off
jobs each, beside release 1.3's run, its trial m3 and ``.ci/run``):

.. code-block:: text

   signoff run signoff/vlt.toml --release --out build/signoff/vlt-release
       SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/vlt_eco.toml --release --out build/signoff/vlt_eco-release (-D build, start, kit as make signoff)
       SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vlt.toml --record --out build/signoff/vlt-record
       SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (no row changed)
   signoff run signoff/vlt_eco.toml --record --out build/signoff/vlt_eco-record
       SIGNOFF PASS vlt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       renewed: setup 0.018093 to 0.012752 ns, hold 0.005594 to 0.006259 ns,
                power 109.967 to 110.026 mW, wire length 456,295 to 457,838 um
   make views        check_views: PASS build/vlt/views: 11 views, 655 pins alike in 6 views
                     check_sdc_views: 503 failures in build/vlt/views, func_SS: 655 ports,
                       worst setup difference 1.047 ps (in_ethertype[1]), worst hold difference 0.943 ps
   make views-eco    check_views: PASS build/vlt_eco/views: 11 views, 655 pins alike in 6 views
                     check_sdc_views: 1006 failures in build/vlt_eco/views, func_SS: 655 ports,
                       worst setup difference 1.388 ps (in_ethertype[0]), worst hold difference 1.082 ps (out_smac[30])

The renewed rows are commit 1fda889 on branch release-1.2, after the
release commit, and main carries them. The views of both levels were built;
their structural check passed, and their SDC views fail the project's own
bar of 1.0 ps (a listed miss, as in the earlier runs). The check stops at
its first failing session, so only func_SS is reported. The tag ``v1.2``
names commit ad64e80 in the project's working clone.
