Release history
===============

Both releases of ``vlt`` carry the same two databases. Release 1.0 was built
in one build folder over four commits. Release 1.1 set out to rebuild the
register clock trees for skew, missed those targets with every tree tried,
and was then made with release 1.0's tree by one ``make signoff`` at one
commit. The README gives the verdicts and figures, and the records named
below give the tool's lines and the tables.

Release 1.0
-----------

Release 1.0 is commit b26fcc6. Its build began in an empty build folder
and ran at four commits, with make redoing a stage only where the content
of its inputs had changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran there
     - Record
   * - f20ff59
     - synthesis to the detailed route
     - release-1.0
   * - 9d45e0e
     - extraction, repair, finish, reports and the sign-off of ``vlt``, then
       the first ECO, which failed on two M3 corner-spacing markers left by
       its four held rounds and on its missing record row
     - release-1.0
   * - 185502c
     - the ECO again with up to eight held rounds (53, 39, 22, 4, 2, 0
       markers), signed off by the ``--record`` run at 4a4b594
     - release-eco
   * - b26fcc6
     - ``--release`` of both levels, and ``make signoff`` with every stage
       taken as built
     - release-eco

The tag ``v1.0`` was set on b26fcc6 in that clone. Up to b26fcc6 none of
the inputs that the stamps of ``vlt``'s stages list changed, but
scripts/repair.mk did: its held round count rose at 185502c, and ``vlt``'s
repair stamps do not list it. Each of ``vlt``'s repair rounds ended after
one route again, so the count cannot change them. That was reasoned, not
rerun, until run release-1.1-r2 built both databases at one commit with
the eight-round count and gave the same figures.

A later ``make signoff`` of commit 22cd810 (run clean-22cd810), the same
flow, from a clean checkout and an empty build folder, alone on the
machine, ended::

    SIGNOFF PASS vlt: 29 passed
    SIGNOFF PASS vlt_eco: 30 passed

with release 1.0's figures to the last digit (routed database sha256
adbe57f3546a, the ECO's held rounds 53, 39, 22, 4, 2, 0). It took 2 h
25 min, 44 min of it in the detailed route on 12 threads (7.9 CPU hours).
It has no other record.

Release 1.1
-----------

Release 1.1 was to rebuild the register clock trees for skew, against the
targets that the README lists with their best figures. We tried the
trees at the clock stage first (attempts v1 to t5, runs/clock-trees.rst)
and took the best of them, the skew-balanced tree t5, through one
``make signoff`` of commit 488ecb4 (run release-1.1-r1):

.. code-block:: text

   SIGNOFF FAIL vlt (not signed off): 27 passed; failed: clocks, record
   SIGNOFF FAIL vlt_eco (not signed off): 26 passed; failed: gatesim, routing, clocks, record

Its 31.0 / 24.6 ps of ``core_clk`` skew at the clock stage came out at
60.8 / 53.1 ps extracted, and two clock pins missed the 60 ps slew limit
(72.9 ps at TT). It also cost setup (+15.6 / +1.8 ps), hold buffers (1,878)
and clock power (5.65 mW). The tree is kept as flow/vlt/clock_skew.tcl, and
the default clock stage went back to release 1.0's tree. The likely cause
of the ``vlt_eco`` gate-level failure (``AXI ready high for edge 4``) was
later found in the bench, and shown by gate-level starts that fail, before
release 1.2 mended it (runs/release-1.2.rst, Bench fault).

From commit 488ecb4 on, the project's clock report reads the extracted SPEF
one corner a session and measures latency as sign-off does (the
specification, Measure). On runs release-1.1-r1 and release-1.1-r2 it gave
sign-off's mean arrivals and skew to 0.1 ps. The report of release 1.0 had
timed the tree without its wires, so run release-1.0's record gives 75.6 /
45.0 ps of ``core_clk`` skew and a macro lead of 19.6 to 48.9 ps at SS for
the database that reads 98.4 / 69.7 ps and 36.6 to 86.0 ps in run
release-1.1-r2.

A signoff/pending row keyed ``vlt:clock_tree:insertion`` named no check of
sign-off, so sign-off stopped with SIGNOFF ERROR in the function stage of
``.ci/run``. Commit 29320d4 keys it ``clock_tree:insertion``, a key that
sign-off does not read, and the other tree targets followed under keys of
the same form.

The SDC views are now written out with their figures and reference pins
(review finding H1). On run release-1.1-r1's ``vlt`` database a plain
``sta`` session gave the flow's port slacks within 0.49 ps over 655 ports
in both modes at SS and FF. Built again from run release-1.1-r2 the worst
difference was 0.833 ps for ``vlt`` and 0.513 ps for ``vlt_eco``.

Release 1.1 is commit 29320d4, made by run release-1.1-r2: one ``make
signoff`` from a fresh clone and an empty build folder with release 1.0's
tree, which signed off both levels and rebuilt release 1.0's databases, then
``--release`` and ``--record`` of both levels and the views. The tag
``v1.1`` was set on 29320d4 in that clone. A clone does not carry either
tag.

Trees judged at global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run release-1.1-r1 showed that a tree judged on the placement estimate can
pass the clock stage and fail sign-off. ``make reports-grt`` (commit
02b914d) times the tree on the global routes, and the attempts after
release-1.1-r1 were judged there, from run release-1.1-r2's placed
database. Each row is told in runs/clock-trees.rst.

.. list-table::
   :header-rows: 1

   * - Tree
     - Switch
     - ``core_clk`` skew SS / FF at global route
     - Outcome
   * - release 1.0's
     - default
     - 99.5 / 66.6 ps
     - within 3 ps of the extracted 98.4 / 69.7 ps
   * - t5, skew-balanced
     - ``CLOCK_SCRIPT=flow/vlt/clock_skew.tcl``
     - 44.7 / 45.5 ps
     - 78.2 ps of clock slew at TT on ``s4_desc[193]_reg``, the pin that
       failed sign-off, so it would have been rejected here
   * - t7, far registers moved to a nearer leaf
     - ``CTS_SINK_DISTANCE=40``
     - 53.2 / 56.8 ps
     - slew met, 1,586 hold buffers, rejected on skew
   * - t8, t7 with the branches balanced again on the global routes
     - ``CLOCK_GRT_BALANCE=1``
     - 48.3 / 43.5 ps
     - 24 ps more insertion, the trees' means 26 to 31 ps apart, 1,972 hold
       buffers, rejected
   * - t9, leaf sizes
     - probe, not built
     - 43.4 ps between leaf means at SS with the best size for every leaf
     - rejected unbuilt, a fourth approach that misses the skew

Padding the builder's branches does not reach 40 ps at this size, on the
placement estimate or on the global routes, so the next attempt should
change the trunk. The probe for t9 also found that the global route differs
with the corners loaded in its session, so the FF and TT figures of ``make
reports-grt`` come from routes that the flow did not make (runs/clock-trees.rst,
Two corners in one session). That was not fixed.

Main after release 1.1
----------------------

The commits after 29320d4 up to 6d96648 change documents and report
scripts, add the tree experiments' switches (off by default), move the
global route's layer settings into flow/vlt/route_layers.tcl and the branch
balance into flow/lib/clock_balance.tcl, and give the clock-pin move of
``flow::reassign_clock_sinks`` a distance measure whose default path is
unchanged in logic, not rerun. By reading, none of them changes the default
flow's result.

Commit 02b914d made scripts/clock_report.tcl ask for ``REPORT_PREFIX``,
which only ``make reports-grt`` sets, so every ``make signoff`` of main from
02b914d until ea469bd would stop in ``make reports`` with ``[ERROR
FLW-0001]``. Run release-1.2-c1 found it, and commit ea469bd makes the
prefix optional.
Release 1.1 predates 02b914d.

Commit 2e3da03 made the scan chains stitch their clock leaves latest first
after the tree. On release 1.0's tree that took the hold census at global
route from 1,818 to 1,401 and setup from +28.5 to +30.9 ps (attempt t11).
Its ``make signoff`` is run release-1.2-c1, which took commit ea469bd on
top from the reports on. It was a candidate of main's flow, not release
1.2:

.. code-block:: text

   SIGNOFF FAIL vlt (not signed off): 26 passed; failed: routing, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

It left 1,431 hold buffers against 1,841 and +31.6 ps of setup against
+25.8 ps, but missed hold by 2.9 ps at the write enable of
``u_xlate.u_way1``, kept two corner-spacing markers on scan-input nets that
the held rounds did not clear, and grew the wire by 3.8%, past the recorded
figure's tolerance. ``vlt_eco`` was not judged. The causes were not
analysed. Commit 51bc58e turns the order off by default again
(``SCAN_BY_LATENCY=1`` selects it).

Commit cdaca95 reworks the restitch and adds ``SCAN_BY_LEAF=1``, which
gives each clock leaf to one chain (attempt t12). At global route it left
1,068 hold buffers, 215 of them on scan links, with +30.1 ps of setup. Its
detailed route and sign-off were not run. With ``SCAN_BY_LEAF`` off, the
reworked restitch gave t11's chains byte for byte (attempt t13, while t11's
order was the default). That it gives release 1.1's chains with both
switches off rests on reading.

Main's default flow is therefore release 1.1's by reading only, apart from
the report fix of ea469bd. The one ``make signoff`` of main after 29320d4 is
run release-1.2-c1, on the latest-first order, and none has run on the
present default flow.

Release 1.4
-----------

Release 1.4 is the first ``make signoff`` of main's RTL after release 1.2:
the reserved VID rule, which release 1.3 took in metal alone, and the
slave's answer to a command held across a core reset. Its run began at
a070f72 and was taken forward to f155bc1, with make redoing only the
stages whose inputs changed (release-1.4.rst, Release run). Its ECO's
held rounds left one corner-spacing marker, which a new last stage of the
ECO cleared at 57f13ff by routing one net of the marker again alone
(release-1.4.rst, The ECO's last marker); both levels then passed sign-off
with ``--release``. Release 1.3's metal-only ECO left main's build with it,
and runs at 381018e.

Build times
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Whole ``make signoff``
     - Detailed route, 12 threads
   * - release-1.0
     - beside other work
     - over four commits
     - 2 h 10 min, 21.9 CPU hours
   * - clean-22cd810
     - alone
     - 2 h 25 min
     - 44 min, 7.9 CPU hours
   * - release-1.1-r1
     - alone
     - 2 h 18 min
     - 48 min
   * - release-1.1-r2
     - slower machine, CI beside the early stages and tree experiments
       beside the later ones
     - 4 h 40 min
     - 1 h 44 min alone, 18.9 CPU hours
   * - release-1.2-c1
     - the machine of release-1.1-r2, beside CI and probes
     - stopped after the sign-off of ``vlt``
     - 2 h 13 min, 23.7 CPU hours
   * - release-1.4
     - beside short bench runs, then CI
     - over four commits (release-1.4.rst)
     - 58 min, 10.3 CPU hours

Where the routed database was the same, the router's iterations were the
same too, and the pace is mostly a matter of machine and load. The M2 markers at the cells'
pins remain most of the router's work (runs/route-probe.rst).

Where the records differ
------------------------

- The hold census of the same ``vlt`` database reads 884 scan-link, 612
  core-to-core, 311 port and 3 core-to-csr buffers in run release-1.0,
  which adds up to its 1,810 chains, and 900, 627, 311 and 3 in run
  release-1.1-r2, which adds up to the 1,841 buffers.
- Run place-e32c counts 35,675 synthesized cells, and sign-off counts
  35,657 (run release-1.0, runs/signoff.csv). The two differ by 18, the
  number of macros, and neither record says which count includes them.
- Run release-1.1-r2's ``--record`` run renewed four ``vlt`` rows of
  runs/signoff.csv in their last digits (runs/release-1.1-r2.rst). The
  records of release 1.0 keep the older values.
- For ``vlt_eco`` the flow's extraction gives +10.7 ps of shift hold at SS
  and sign-off gives +10.5 ps (run release-eco).
