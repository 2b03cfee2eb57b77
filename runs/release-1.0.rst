Clean build and sign-off for release 1.0 (run release-1.0)
===========================================================

``make signoff`` from a fresh clone with an empty build folder
(/var/cache/vlt-rel, outside the development build), at the default thread
counts: 8 for the stages and 12 for the detailed router and the repair
rounds. The clone was taken at commit f20ff59 and run with ``make route``
first, so that the two hours of the detailed router overlapped the work on
the repair stage. Nothing of the stages up to the route changed after
f20ff59. The clone was then moved to commit 9d45e0e, whose changes from
f20ff59 lie in the repair and ECO scripts, the Makefile's default thread
counts and signoff/pending, and ``make signoff SIGNOFF_JOBS=12`` ran from
there. Each stage is redone only when the content of its inputs changes,
so make took the stages up to the route as built and ran everything from
the route's extraction on.

Two earlier starts of ``make signoff`` in the clone were stopped in the
functional repair round: one at commit 0875052 by our own stop of a
process whose command line matched its recipe, one at commit 2b6e01e to
take the change of commit 9d45e0e (below). Their rounds were run again
from the start.

Stages to the route
-------------------

Synthesis to global route took 28 minutes (18:27 to 18:55). The detailed
router ended clean in 2 h 10 min on 12 threads (21.9 CPU hours, 22.1 GB at
its peak), with the iterations of run full-p1 (11,958, 1,477, 668, ..., 0
violations). The routed database is identical to run full-p1's: the sha256
of 5_route.odb begins adbe57f3546a in both. The synthesis netlist and every
stage database before it are identical too.

Repair
------

.. list-table:: Repair rounds, held route of the changed nets, then the held check
   :header-rows: 1

   * - Round
     - Changes
     - Route of the changed nets
     - Held check and route again
   * - functional
     - 1 clock pin moved to a nearer leaf (``s3_desc[137]_reg``, 72.6 ps
       at SS, 38.1 um from its leaf buffer, now 8.4 um); 21 cells added
       (18 hold buffers)
     - 45 nets, 0 violations, 361 s for the round
     - 3 markers (M2 and M3 corner spacing, among them the moved leaf
       against ``s2_desc[93]``); 6 nets routed again in 122 s; second
       check passes
   * - shift
     - 5 hold buffers at the ports
     - 10 nets, 0 violations
     - 5 markers (4 M4 end-of-line at ``scan_in[3]``, 1 M3 corner spacing
       ``scan_in[13]``/``scan_in[8]``); 4 nets routed again in 47 s;
       second check passes

In the first start (commit 0875052, later 2b6e01e) the route again also
freed every net whose wire came within 0.2 um of a check marker: the
functional round's 3 markers freed 28 more nets, and the next check found
11 markers. Commit 9d45e0e frees neighbours only at the router's own
violations, and the run above converged in one round in both modes.

The flow's extracted timing of the repaired route: setup +25.8 ps at SS,
hold +5.2 ps at FF in both modes, +7.2 ps at SS in shift mode.

Sign-off of vlt
---------------

``signoff run signoff/vlt.toml --out build/signoff/vlt -j 12`` (from ``make
signoff``), about 17 minutes::

    SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of vlt, run release-1.0
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +25.8 ps func SS (+265.1 TT, +327.5 FF); shift +3,637 ps SS
   * - hold slack
     - +5.2 ps func FF, +5.2 ps shift FF, +7.2 ps shift SS
   * - clock slew
     - 40.0 ps worst sink at TT (limit 60)
   * - clock skew, port skew
     - 98.4 ps; 58.4 ps
   * - router violations, DRC
     - 0; 0 (33,338 markers in 14 stock rules not judged)
   * - IR drop
     - 1.18% (8.3 mV)
   * - power on the bench workload
     - 109.7 mW, 97.3 mW of it in the macros
   * - cells
     - 35,657 after synthesis, 40,084 placed (1,841 hold buffers), 7,645
       registers
   * - utilization
     - 60.3%
   * - coverage, mutants
     - 99.7% of lines, 99.5% of branches; 100% of mutants, 95% in control

Own reports and simulations on the final database (``make reports``,
``make scan-sim reset-sim formal``, all from ``make signoff``):

- Clock: core_clk skew 75.6 ps SS and 45.0 ps FF over 7,372 registers;
  macro clock lead on the core_clk mean 19.6 to 48.9 ps SS.
- Area: LVT 94.8%, RVT 5.0%, SLVT 0.2% (83 cells) of the logic cells;
  60.3% of the core with macros, taps and logic.
- Hold buffers: 1,841 in 1,810 chains (884 on scan links, 612 core to core,
  311 at ports, 3 core to csr).
- Shift simulation: 16 of 16 chains pass (7,639 scan flops). Reset
  simulation: no control output unknown after both resets together or after
  the csr reset alone. Formal: the load_first mutant is equivalent, and the
  negative case fails, as it must.

Kit-update ECO and sign-off of vlt_eco
--------------------------------------

``make signoff`` went on to ``make signoff-eco`` with 12 threads for the
ECO's routes.

- Kit copy: ``make kit-eco`` wrote the updated copy (51 banned cells taken
  out of its Liberty; 2,005 rule rows and 9 setRC.tcl values of M1 to M7 at
  x1.10), and ``make check-kit-eco`` passed on it.
- Swap: no banned instance. The design holds no SLVT flip-flop, latch or
  clock gate and no 333 gate.
- Functional round, with the updated rules: before repair, setup -7.0 ps
  at SS (+25.8 ps with the kit's rules). The round added 11 cells and
  resized or moved 38 (39 nets changed). Its held route stayed at 3
  violations from the sixth iteration and stopped at the twentieth (1,055 s
  for the round).
- Shift round: nothing to repair (hold +10.7 ps SS, +5.6 ps FF).

.. list-table:: The ECO's held rounds after its functional round
   :header-rows: 1

   * - Round
     - Check: markers where routed nets meet others
     - Route again
   * - 1
     - 53, and the route's 3 violations
     - 64 nets and 29 within 0.2 um of the violations, 837 s, 0 violations
   * - 2
     - 39
     - 55 nets, 514 s, 0 violations
   * - 3
     - 22
     - 27 nets, 393 s, 0 violations
   * - 4
     - 4
     - 7 nets, 151 s, 0 violations
   * - 5
     - 2 (M3 corner spacing: ``net3148``/``net5643`` at (61.33, 63.55) um,
       ``_18545_``/``net5256`` at (63.74, 41.17) um)
     - none: the loop stops after four rounds and leaves them to sign-off

Each route again meets other held wires, where the router applies no
corner spacing or end-of-line rule, so the rounds converge by about half
each; the repair stage of ``vlt`` changed fewer nets and converged in one.

The flow's timing of the ECO database, extracted with the updated rules:
setup +18.1 ps at SS and hold +5.6 ps at FF in the functional mode, hold
+10.7 ps at SS and +5.6 ps at FF in the shift mode, and no slew or
capacitance miss. ``make check-eco``::

    PASS banned 0 of 130221 instances have one of the 51 banned masters
    PASS macros 0 of 18 macros differ from build/vlt/6_final.odb

``signoff run signoff/vlt_eco.toml`` (from ``make signoff-eco``, 12 cores,
about 21 minutes) ended::

    SIGNOFF FAIL vlt_eco (not signed off): 27 passed; failed: routing, drc, record; not applicable: antenna, rebuilt, levels, faults

- routing: ``rules/Corner_Spacing/M3``, 2 markers, ``_18545_`` and
  ``net5256`` at (63.747, 41.172) um and ``net3148`` and ``net5643`` at
  (61.335, 63.547) um: the two that the held rounds left.
- drc: ``rule/M3.S.6``, 2 markers at the same two sites.
- record: runs/signoff.csv has no row for ``vlt_eco``; it needs a run of
  its own with ``--record``.
- Passed: slack (setup +18.1 ps, hold +5.6 ps), electrical, clocks (slew
  42.1 ps at TT), IR (1.18%), power (110.0 mW), LVS, frozen, goals (0.12%
  of the cells changed: 11 added, 38 resized, none moved or removed),
  gatesim, bench and mutants. The flow's extracted figures equal
  sign-off's. Our shift and reset simulations passed on the ECO netlist.

The routing and DRC misses and the record row now stand in
signoff/pending.

Views
-----

``make views`` in the clone (moved to commit 0e16bdb, which adds only the
``views-eco`` target) after the sign-off of ``vlt`` wrote the 11
views of build/vlt/6_final.odb (sha256 a8bcdd3891ce), each corner in a
session of its own, and its check passed::

    check_views: PASS build/vlt/views: 11 views from build/vlt/6_final.odb (sha256 a8bcdd3891ce), 655 pins alike in 6 views

The views of ``vlt_eco`` (``make views-eco``) wait for the ECO database.

Release runs
------------

``signoff run signoff/vlt.toml --release --out build/signoff/vlt-release
-j 3`` in the clone, after ``make signoff`` had signed ``vlt`` off, ended::

    SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``--release --record`` together is refused ("CI and releases compare
figures with the record; write it in a run of your own"), so
runs/signoff.csv still holds run full-p1's repaired figures, against which
this run's ``record`` check passed.

``signoff run --release`` on ``vlt_eco`` was not run, since its sign-off
failed. Release 1.0 is not tagged.
