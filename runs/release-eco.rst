The ECO of release 1.0 again, with more held rounds (run release-eco)
=====================================================================

Run release-1.0 signed ``vlt`` off, and its ECO stopped with 2 M3 corner
spacing markers where the held rounds' last route again met held wires
(runs/release-1.0.rst). This run takes the ECO again in the same clone
(/var/cache/vlt-rel), from the same signed database of ``vlt``, with the
held rounds' count raised from four to eight (commit 185502c).

Probe on run release-1.0's ECO database
---------------------------------------

The functional stage's database of run release-1.0 (7_2_func.odb, after
its fourth route again) was copied twice, and the 4 nets of the 2 markers
that the fifth check found (``net3148``, ``net5643``, ``_18545_``,
``net5256``) were routed again by flow/lib/held_reroute.tcl on 6 threads,
then checked by flow/lib/held_check.tcl, each in a session of its own:

.. list-table:: One more round of routing again on run release-1.0's ECO database
   :header-rows: 1

   * - Form
     - Route again
     - Check
   * - the 4 nets alone, as the held rounds do
     - 4 nets, 0 violations, 244 s
     - 0 markers where the nets meet others: PASS
   * - the 4 nets and every net whose wire comes within 0.2 um of the 2
       markers
     - 4 nets and 23 more, 0 violations, 586 s
     - 12 markers (M2, M3 and M4 corner spacing) between the 27 nets and
       held ones

Freeing the neighbours of a check marker made things worse here too, as in
the first start of run release-1.0, so the held rounds keep freeing
neighbours only at the router's own violations. The fix is the count:
commit 185502c lets the loop route again up to ``HELD_ROUNDS`` (8) times,
and lists scripts/repair.mk and the count in the ECO stages' stamps, so
that make runs the ECO again. ``vlt``'s two repair rounds each ended after
one route again in run release-1.0, so the count does not change them, and
their stamps do not list the macro.

The ECO
-------

The clone was moved from commit 0e16bdb to commit 185502c and ``make
signoff-eco SIGNOFF_JOBS=12`` ran in it (00:46 to 02:15). Make took every
stage of ``vlt`` as built in run release-1.0, since none of their inputs
changed, and ran the ECO from its swap on. The ECO's routes ran on 12
threads, as in run release-1.0, and repeated it exactly up to the fifth
check:

- Swap: no banned instance (9 s).
- Functional round: setup -7.0 ps at SS before repair; 11 cells added and
  38 resized or moved; the held route stayed at 3 violations and stopped
  at its twentieth iteration.
- Held rounds of the functional stage:

.. list-table:: The ECO's held rounds after its functional round (run release-eco)
   :header-rows: 1

   * - Round
     - Check: markers where routed nets meet others
     - Route again
   * - 1
     - 53, and the route's 3 violations
     - 64 nets and 29 within 0.2 um of the violations, 752 s, 0 violations
   * - 2
     - 39
     - 55 nets, 0 violations
   * - 3
     - 22
     - 27 nets, 0 violations
   * - 4
     - 4
     - 7 nets, 123 s, 0 violations
   * - 5
     - 2 (the two of run release-1.0)
     - 4 nets, 149 s, 0 violations
   * - 6
     - 0: PASS
     - none

- Shift round: nothing to repair (0 cells, 0 nets).

The flow's timing of the final ECO database, extracted with the updated
rules (reports/6_final_func.rpt and 6_final_shift.rpt of the ECO build)::

    func   ss              18.1           0.0         25.1          0.0
    func   ff             323.6           0.0          5.6          0.0
    shift  ss            3624.4           0.0         10.7          0.0
    shift  ff            3762.9           0.0          5.6          0.0

``make check-eco``::

    PASS banned 0 of 130221 instances have one of the 51 banned masters
    PASS macros 0 of 18 macros differ from build/vlt/6_final.odb

Sign-off of vlt_eco
-------------------

``signoff run signoff/vlt_eco.toml`` from ``make signoff-eco`` (12 cores,
about 16 minutes, with the three pending rows of run release-1.0 still in
signoff/pending) ended::

    SIGNOFF FAIL vlt_eco (not signed off): 27 passed; failed: routing, drc; open: record; not applicable: antenna, rebuilt, levels, faults

routing and drc failed only on their pending rows: "nothing fails under the
pending row ...: remove the row". Commit 4a4b594 emptied signoff/pending,
and ``signoff run signoff/vlt_eco.toml -D build=build/vlt_eco -D
start=build/vlt -D kit=build/kit-eco --record --out
build/signoff/vlt_eco-record -j 12`` at that commit (about 18 minutes)
ended::

    SIGNOFF PASS vlt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the 16 figures of ``vlt_eco`` to runs/signoff.csv.

.. list-table:: Sign-off figures of vlt_eco, run release-eco (the --record run)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +18.1 ps func SS (+250.6 TT, +323.5 FF); shift +3,624 ps SS
   * - hold slack
     - +5.6 ps func FF, +5.6 ps shift FF, +10.5 ps shift SS
   * - clock slew
     - 42.1 ps worst sink at TT (limit 60)
   * - clock skew, port skew
     - 104.7 ps; 60.7 ps
   * - router violations, DRC
     - 0; 0 (33,416 markers in 14 stock rules not judged)
   * - IR drop
     - 1.18% (8.3 mV)
   * - power on the bench workload
     - 110.0 mW, 97.3 mW of it in the macros
   * - cells
     - 40,095 placed: 11 added, 38 resized, none removed or moved; 206
       nets routed again
   * - change goal
     - 0.12% of the standard-cell instances (at most 8)
   * - utilization
     - 60.3%

Views of vlt_eco
----------------

``make views-eco NUM_THREADS=3`` in the clone at commit 185502c, beside
the sign-off run, wrote the 11 views of the ECO database with the updated
kit copy, each corner in a session of its own, and its check passed::

    check_views: PASS build/vlt_eco/views: 11 views from build/vlt_eco/6_final.odb (sha256 fa485dc7f351), 655 pins alike in 6 views

Release runs
------------

At commit b26fcc6, in the same clone, beside each other on 5 cores each
(about 45 minutes each)::

    signoff run signoff/vlt.toml --release --out build/signoff/vlt-release -j 5
    SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vlt_eco.toml -D build=build/vlt_eco -D start=build/vlt -D kit=build/kit-eco --release --out build/signoff/vlt_eco-release -j 5
    SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check of ``vlt_eco`` compared the run with the row that the
``--record`` run wrote, and passed. Commit b26fcc6 is tagged ``v1.0``.

Own checks on the ECO database, in the same clone: ``make test-check-eco``
failed its two bad cases (one banned instance left, one macro moved), and
``make test-check-views VIEWS_OUT=build/vlt_eco/views`` its three (a pin
turned round, a pin missing, a view from another database), as each must.

make signoff at the release commit
----------------------------------

``make signoff SIGNOFF_JOBS=5`` in the same clone at commit b26fcc6, beside
the two release runs (02:39 to 03:48), took every stage as built, since no
stage's inputs had changed, and ran the clock, area and hold reports, the
shift and reset simulations and the formal check on ``vlt``, its sign-off,
then ``make check-eco``, the simulations on the ECO netlist and the
sign-off of ``vlt_eco``::

    formal: the load_first mutant is equivalent, and the check failed on the read-inverted mutant, as it must
    SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS banned 0 of 130221 instances have one of the 51 banned masters
    PASS macros 0 of 18 macros differ from build/vlt/6_final.odb
    scan-sim: 7639 SDFH flops in the netlist, 7639 on 16 chains
    SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the runs above. This is one ``make signoff`` at
one commit, but over a build folder whose stages ran at earlier commits
(the route at f20ff59, the repair at 9d45e0e, the ECO at 185502c); a
``make signoff`` from an empty build folder at one commit has not run.

