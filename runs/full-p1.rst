Clean route and whole sign-off (run full-p1)
============================================

We took the frozen RTL from synthesis to GDS with the scripts of commit
5439508 in build/vlt, at 8 threads for the stages and 12 for the detailed
router, and ran the whole sign-off on the result. The run differs from run
grid-g2 in the mended scan restitching and in placement: one site of padding
on each side of every cell, in the global and the detailed placer, and a
global target density of 0.55 instead of 0.6. The picture
(runs/img/full-p1.png) shows cells and macros of the finished block, not
wires.

The repair stage's first incremental route ran as long as a full route, so
we first finished and signed off the route without repair (``make finish
FINISH_FROM=5_route``). Commit dfbf7b0 then routed only the changed nets in
the repair stage, and ``make repair`` and ``make finish`` with the scripts of
that commit gave the database that the build now makes and that was signed
off last.

Stages
------

- Synthesis to global route took 36 minutes. The netlist from the tree on
  passed sign-off's gate-level bench (``--only gatesim``, 22 of 22) and our
  shift and reset simulations, so the restitching fix of commit 1d6c58c
  holds.
- Placement: setup with ideal clocks read -281.7 ps at SS (-220.5 ps in run
  grid-g2) on the fanout chains of the placement limit, and TNS fell from
  -67.8 ns to -27.7 ns. After the tree, setup at SS was +30.6 ps and hold at
  FF +7.5 ps, with 1,629 hold buffers.
- Global route: no overflow, M2 at 48.9% of its capacity. After repair, setup
  at SS +28.5 ps and hold at FF +10.0 ps (estimate), 149 more hold buffers.

Detailed route
--------------

The router ended clean after seven iterations, in 6,989 s on 12 threads
(19.6 CPU hours, 22.7 GB at its peak).

.. list-table:: Router iterations, run full-p1 against run grid-g2
   :header-rows: 1

   * - Iteration
     - full-p1 violations
     - full-p1 time
     - grid-g2 violations
     - grid-g2 time
   * - 0
     - 11,958
     - 33.5 min
     - 12,572
     - 36.6 min
   * - 1
     - 1,477
     - 41.3 min
     - 1,575
     - 58.3 min
   * - 2
     - 668
     - 28.4 min
     - 999
     - 36 min
   * - 3 to 6
     - 9, 1, 1, 0
     - 12.6 min
     - not run
     -

The padding and the lower density took 5% off the first iteration's
markers and 20% off its CPU time, far less than the issue's goal of a route
well under an hour on 8 threads. ``scripts/drc_by_place.tcl`` sorted the
markers of the second iteration by place::

    class    markers   area     M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
    rows         750  38.0%     11   498     0    96    43    70    21     9     1     1     0     0
    column       638  22.5%      5   217     0   183    26   140     5     6     0    47     0     9
    macro         89  39.5%      0     0     0     0     0     8     0     1     4    62     2    12

(column: within 0.15 um of a rail column's edge). The columns hold 43% of the
markers on 22.5% of the die, mostly M3 and M4 spacing beside their stacks.
The M2 markers lie in the rows at the cells' pins. Runs on cropped windows
(runs/route-probe.rst) then split the cost by suspect.

Post-route repair
-----------------

Extracted as sign-off extracts, the route read +23.0 ps of setup at SS and
-4.5 ps of hold at FF in the functional mode. The functional round added 21
cells (18 hold buffers). Its first incremental route, with the router as the
route stage calls it, ran a whole first iteration over the block (33.2 min,
794 violations, mostly M1 and M2 spacing) and began a second, so we stopped
it.

Commit dfbf7b0 routes only the changed nets (``flow/lib/changed_route.tcl``).
Every net that keeps its wire is copied shape for shape into special
wiring, its wire is detached, its guides are kept aside and its instance
pins are disconnected, so that the router sees it as fixed metal. After the
route each held net gets its wire, guides and pins back. Two earlier forms
crashed: with the pins left on the special nets the router stopped while
writing their access points (``dbITerm::setAccessPoint``), and with the ports
disconnected too it stopped reading them (``processBTermsAboveTopLayer``).

.. list-table:: Repair rounds with the changed nets routed alone
   :header-rows: 1

   * - Round
     - Cells added
     - Router
     - Time
     - Extracted afterwards (flow)
   * - functional
     - 21 (18 hold buffers)
     - 32, 5, 3, 0 violations
     - 455 s
     - setup +25.8 ps SS, hold +5.2 ps FF
   * - shift
     - 5 hold buffers, one at each failing port
     - 0 violations
     - 149 s
     - hold +7.2 ps SS, +5.2 ps FF

The router did not check the held metal against itself, so the held nets'
integrity rests on sign-off's routing, LVS and DRC checks of the finished
database, below.

Sign-off of the route without repair
------------------------------------

``signoff run signoff/vlt.toml`` on build/vlt (after ``make finish
FINISH_FROM=5_route``). The same database was first signed off physically
in a scratch folder (``--only`` all but the function checks), with the same
results. The whole run took 14 minutes on 14 cores and ended::

    SIGNOFF OPEN vlt (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to runs/signoff.csv (``--record``).

- Routing, LVS, IR and DRC pass. The deck judged 65 of 322 windows and found
  nothing outside the stock classes. IR passes at the locked power, with the
  supplies fed from the 117 VDD and 99 VSS bump points.
- Setup passes in both modes and all corners, worst +23.0 ps at SS.
- Hold fails by -4.5 ps at FF in the functional mode, on 7 address inputs of
  translation way 1, and by -46.7 ps (SS) to -30.7 ps (FF) in shift mode on
  ``csr_rst_n`` and the ``scan_in`` ports. Both are what the repair stage
  was written for.
- Clock slew fails at one sink at TT (65.0 ps against 60 ps). The leaf of
  gated clock ``u_ingress.g_gate[3]`` serves 7 flops spread over 55 um.
- Power 109.7 mW on the bench workload.

.. list-table:: Own reports on the signed database
   :header-rows: 1

   * - Report
     - Figure
   * - cells
     - 40,058 logic, 5,663 taps, 84,423 fill
   * - utilization
     - 60.3% of the core with macros, 34.1% beside the macros
   * - threshold flavours
     - LVT 94.8%, RVT 5.0%, SLVT 0.2% of the logic cells
   * - hold buffers
     - 1,818 (4,435 in run full-e32a), 899 of them on scan links
   * - core_clk skew
     - 75.6 ps SS, 45.0 ps FF over 7,372 registers
   * - macro clock lead on the core_clk mean
     - 19.6 to 48.9 ps SS
   * - shift and reset simulations (own, final netlist)
     - 16 of 16 chains pass; no control output unknown after both resets together or after the csr reset alone

Sign-off of the repaired database
---------------------------------

``signoff run signoff/vlt.toml --record`` on build/vlt after ``make repair``
and ``make finish`` (commit dfbf7b0) took 21 minutes on 11 cores and ended::

    SIGNOFF FAIL vlt (not signed off): 25 passed; failed: routing, drc; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Slack passes in both modes at every corner, and sign-off's figures equal
  the flow's extracted ones: setup +25.8 ps at SS, hold +5.2 ps at FF in
  both modes, +7.2 ps at SS in shift mode.
- Routing fails on 7 router rules and DRC on 2 M3 corner-to-corner markers,
  all where the repair's new routes meet held wires: M3 corner spacing at
  (7.08, 73.56) and (10.00, 80.04) um and at the ``scan_in[13]`` hold buffer,
  and M4 end-of-line rules between ``scan_in[3]`` and a macro clock net. The
  router reported no violation, so it does not apply these rules against
  special wiring as it does against routed nets. Both now stand in
  signoff/pending.
- The router's own check (``drt::check_drc_cmd`` over the die, 6 minutes) on
  the restored 5_2_repair.odb names all 7 markers, each between two nets,
  among 460 markers in all. Most of the others name a single net and are
  not in sign-off's list. Rerouting the nets of the markers that touch a
  changed net is the next step; it was not run.
- Clock slew is unchanged (65.0 ps at TT at one sink).
- LVS, IR (1.18%), power (109.7 mW), electrical, gatesim, bench and mutants
  pass. Our shift and reset simulations pass on the repaired netlist, and
  the block holds 1,841 hold buffers.

Not run or not finished
-----------------------

- The check and reroute of the 7 router markers of the repair, and the
  clock slew sink.
- The ECO for the kit update, the hand-off views and release 1.0 start from
  a signed-off database, and none exists yet.
