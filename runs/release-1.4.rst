Release 1.4
===========

Release 1.4 builds ``vlt`` and ``vlt_eco`` through the whole flow from
main's RTL, which holds two changes against release 1.2's: the reserved VID
rule (the interface note, Drop), which release 1.3 took in metal alone, and
the mend of the slave below. Both are therefore in the base layers, and no
metal-only level follows. ``vlt`` was built at f155bc1 and ``vlt_eco`` at
57f13ff, whose only change to the build is the ECO's last stage (The ECO's
last marker); both are signed off with ``--release`` at 57f13ff.

A command held across a core reset
----------------------------------

A complete write that the slave held behind a response that the master had
not yet taken kept no record of a core reset that passed meanwhile. When the
master took the response after ``STATUS.READY`` rose, the slave served the
held write as a fresh command: a ``COMMAND`` reached the core, wrote its
table after the initialization and answered OKAY, where the interface note
(Where requests meet, Core reset alone) asks for SLVERR and no effect.

- RTL (rtl/vlt_csr.sv): the flop ``write_overtaken`` is set while a complete
  write is held and the core is in reset or initialization, and cleared when
  the write is served. The ``IDLE`` branch then answers a ``COMMAND`` in it
  with SLVERR and raises no request.
- Bench (tb/vlt_tb.sv, ``test_held_command``, run at the end of the
  ``core_reset`` run): a ``STATUS`` read or a ``DATA3`` write response held,
  a ``COMMAND`` accepted behind it, a core reset alone of 5 to 9 edges under
  full-rate descriptors, and the response taken after ``STATUS.READY``, in
  the reset or in the initialization, for MAC and translation writes and a
  MAC read. Two more cases complete the handshake only after the reset and
  must run normally. Sign-off's design check allows twelve bench runs, so
  the cases are part of ``core_reset`` (``+test=held_command`` runs them
  alone).
- On the slave before the mend (714bbff's rtl/vlt_csr.sv) the run fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 81 s
   BENCH FAIL cycle 23025: in_ready low on edge 23026 with no command waiting for a slot
   BENCH FAIL cycle 23035: write to 0x0010 data 0x01010100: bresp expected 2, actual 0
   BENCH FAIL cycle 23040: descriptor accepted on edge 23033, field out_vid: expected 0x0, actual 0x595

- On the mended slave every run passes. Coverage stays at 99.672% of lines
  and 99.495% of branches (the two lines left are the slave's unreachable
  ``default`` phase), and the mutant check's draw held one mutant of the
  new line (``command_legal`` stuck at 1, caught). Eight mutants of the new
  flop were also applied by hand to a copy of the slave: five are killed by
  the new cases on every seed tried, one (``core_alive`` inverted) by seeds
  1 and 3 and by the ``registers`` run, and three survive (dropping
  ``~write_done``, and ``~core_alive`` replaced by ``~core_ready`` or by
  ``core_reset``). Each of the three only changes the edges on which the
  flag is set, and a write held across a core reset is held through all of
  them, so we expect no difference at the ports. This was argued, not
  proved, and one of the three does differ at the ports (Mutants of the
  overtaken flag, below).
- ``make formal``'s miter keeps the two copies of the command path equal
  state by state, and the new flop had to join that list: without it the
  induction step failed in the release run (``DONE (UNKNOWN, rc=4)``, with
  ``outputs_agree`` among the failed assertions), with it the proof passes
  again and the read-inverted mutant still fails it.

Release run
-----------

One ``make signoff`` in a fresh clone with an empty build folder, run
beside nothing but short bench runs, from 22:11 on 2026-12-24, at commit
a070f72 (the RTL mend). It was taken forward three times in the same clone,
each time by ``git pull`` and ``make signoff`` again, with make redoing only
the stages whose inputs' content changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran there
   * - a070f72, then fc81938
     - synthesis to the finished database; the bench commit fc81938 was
       pulled during the detailed route. It changed design.json's list of
       bench runs, so synthesis ran again at the next ``make``, and gave
       the same netlist (sha256 796650f0...), so no later stage was redone.
       ``make formal`` then failed (below).
   * - 4788566
     - the reports, gate-level simulations and ``make formal`` again, the
       sign-off of ``vlt`` (FAIL, clock slew) and the start of the ECO,
       which was stopped in its second held round.
   * - 5f1a918
     - the repair stages again from the routed database, with spare flop
       clock pins moved (below); ``make reports`` then failed in the spare
       check.
   * - f155bc1
     - the reports, simulations, formal check, the sign-off of ``vlt`` and
       the ECO with its sign-off.

Time by stage (each stage's database written): synthesis and floorplan
22:12, global placement 22:15, detailed placement with the spares 22:17,
clock tree 22:27, global route 22:32, detailed route (12 threads, 0
violations) 23:30, and, in the third pass, functional repair with its held
rounds 01:15, shift repair 01:23, finish 01:24, reports, simulations and
the formal check to about 01:35, the sign-off of ``vlt`` to 01:52.

Global route, after its repair: setup +30.2 ps at SS, hold +21.2 ps at SS
and +10.0 ps at FF, no overflow on any layer. The repair's held rounds:

.. code-block:: text

   func:  round 1: FOUND 5 markers, 9 nets to route again ... round 5: FOUND 2 markers, round 6: PASS
   shift: round 1: FOUND 2 markers, round 2: FOUND 2 markers, round 3: PASS

Three faults stopped the run on the way
---------------------------------------

- ``make formal``: the miter of the command path lists the state that must
  be equal in both copies for the k-induction, and the slave's new flop was
  not in it, so the induction step failed (``DONE (UNKNOWN, rc=4)``). With
  ``write_overtaken`` in the list (4788566) the proof passes.
- Sign-off of ``vlt`` at 4788566 failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
   fail slew/func/TT | 63.307 ps (at most 60), spare_g41_dff_1/CLK; 2 of 7764 pins over
   SIGNOFF FAIL vlt (not signed off): 28 passed; failed: clocks

The clock stage hangs each spare flop on the nearest ``core_clk`` net,
and for spare_g41 that was the trunk net clknet_3_6__leaf_core_clk_regs,
whose sinks are eight leaf buffers, 35 um from its driver. The repair's
move of far clock pins looks only for a sibling leaf buffer and found
none for nine spare flops (FLW-0152, 55.0 to 73.2 ps at SS). Since a
spare flop starts and ends no path, the repair now moves such a pin to
the nearest leaf of the register tree whose buffer is at most half as
far away (flow/lib/spare_clocks.tcl, 5f1a918). It moved six:


.. code-block:: text

   spare_g37_dff_0/CLK (61.5 ps, 40.7 um from its driver) to clknet_leaf_13_core_clk_regs, 3.3 um
   spare_g37_dff_1/CLK (61.5 ps, 39.5 um from its driver) to clknet_leaf_13_core_clk_regs, 2.2 um
   spare_g39_dff_0/CLK (69.5 ps, 51.0 um from its driver) to clknet_leaf_17_core_clk_regs, 10.0 um
   spare_g39_dff_1/CLK (69.5 ps, 52.2 um from its driver) to clknet_leaf_17_core_clk_regs, 11.2 um
   spare_g41_dff_0/CLK (73.1 ps, 38.0 um from its driver) to clknet_leaf_21_core_clk_regs, 8.5 um
   spare_g41_dff_1/CLK (73.2 ps, 39.2 um from its driver) to clknet_leaf_21_core_clk_regs, 9.7 um

spare_g20_dff_0 and spare_g29 (55.0 to 64.4 ps at SS) had no register
leaf within half their distance and stay where they are. The worst clock
slew at TT fell from 63.3 to 50.1 ps. The proper place for this is the
clock stage, which should hang spare flops on register leaves only; that
change would redo the tree and the route, and was not made here.

- The spare check (``make reports``) took ``clknet_*_leaf_*`` for a clock
  leaf, which matches the trunk nets and not the register leaves
  (``clknet_leaf_21_core_clk_regs``), so it failed on the six moved pins.
  Its pattern is now ``clknet_*leaf_*`` (f155bc1). No bad case of the
  spare check puts a spare flop's clock on a data net, so that part of the
  check has not been seen to fail on a bad input.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vlt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M2: 1 in .../signoff/vlt_eco/routing/violations.txt: _30839_ and net5743 at 9.877 50.625 um
   record: eco_changed_pct | 0.124, recorded as 0.1729 (within 0.00346)
   SIGNOFF FAIL vlt_eco (not signed off): 27 passed; failed: routing, record; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in the release clone because no locked
limits lay beside it; CI's function step compared them at f155bc1 and
passed (2 of 2).

The ECO (f155bc1): swap 01:33 (0 banned instances), functional repair to
01:54 with one more spare flop clock moved (spare_g50_dff_1, 54.0 ps at SS,
to clknet_leaf_48_core_clk_regs), then its held rounds, which went 58, 57,
34, 33, 27, 5, 6, 7, 2, 2, 1 and then one marker in every round from 12 to
21, always the same M2 corner-spacing pair. The rounds then stopped as the
flow allows (``held_fix: markers are left after 20 rounds; sign-off's
routing and DRC checks judge them``), and sign-off's routing check failed
on that marker. The record check also failed, on the ECO's change figure,
which a new layout moves by more than the record's 2%; ``--record`` was not
run then, since the level was not signed off. The next section mends the
marker.

The ECO's last marker
---------------------

The held rounds' late rounds swung between two markers. Round 20 routed
net5743 again with ``_04260_``, ``_29968_`` and net5691, and left net5743's
via on pin B1 of ``_58504_`` (AO221x1) at a corner of the held
``_30839_``'s via on pin B2; round 21 routed ``_30839_`` with net5743 and
five other nets, and left net5691 at a corner of the held ``_29968_`` at
(23.104, 50.382) um, and so on in turn. The final DEF shows the cause:
``_30839_``'s route to B2 ends in a min-area patch ``RECT ( -23 -9 0 9 )``
that reaches towards B1, and the router, which holds every other net as
special wiring, keeps no corner spacing against a held net's patch.

.. figure:: img/release-1.4-marker-before.png

   Before: ``_30839_`` (blue; its M3 hatched) ends on pin B2 of ``_58504_``
   with its M2 patch to the left, at the corner of net5743 (orange) on pin
   B1; the marker's box in red. Window 9.55 to 10.35 um by 50.35 to
   50.95 um of the shift stage's database, finished into a folder of its
   own; vias are not drawn (scripts/marker_image.py).

.. figure:: img/release-1.4-marker-after.png

   After the last stage: the same wires, with ``_30839_``'s patch on the
   right (the final ``vlt_eco`` DEF, same window).

Three reroutes were tried on copies of the shift stage's database
(build/vlt_eco/7_3_shift.odb, 12 threads), each followed by the stage's own
check (flow/lib/held_check.tcl) on the nets routed:

.. code-block:: text

   nets routed again                                     check                        time
   14 (every net that met these in the stage's rounds)   16 markers where nets meet   under 2 min
     and 21 more within 0.2 um of both markers
   9 (rounds 18 and 19 together)                         3 markers (M3, M3, M4)       77 s route
   _30839_ alone                                         PASS                         38 s route

Routed alone, ``_30839_`` took the same wire with its patch on the other
side (``RECT ( 0 -9 23 9 )``), and sign-off's routing check on that copy,
finished by flow/eco/finish.tcl into a folder of its own, passed
(``PASS routing 6 of 6 items``, 227 s), where the first copy (9 nets)
failed on the same 3 markers that the project's check had found.

The ECO gained a last stage, left markers (7_4_left, scripts/eco.mk,
flow/eco/left_route.tcl and left_nets.tcl, commits 21e5987 and
57f13ff). It checks windows around every net that any stage or held round
of the ECO routed, routes again alone the net of each marker with the fewest pins
that it has not yet tried, with every other net held, and checks again, for
at most six rounds. In the release clone at that commit, after the
functional and shift stages of f155bc1 (whose stamps did not change):

.. code-block:: text

   left_nets: 210 nets, 0 names no longer in the database
   round 1: held_check: 210 nets, 1 windows, 442 markers, 1 where the nets meet others
   round 1: FAIL Corner Spacing on M2 at 9.8690 50.6160 9.8860 50.6340: _30839_ net5743
   round 1: left_route: _30839_ (2 pins) of the marker of _30839_ and net5743
   round 1: left_route: 1 nets routed again, 0 violations, 37 s
   round 2: held_check: 210 nets, 1 windows, 441 markers, 0 where the nets meet others
   round 2: held_check: PASS

The stage took 4 min. ``make signoff-eco`` then ran the finish, extraction,
timing, ``make check-eco``, both gate-level simulations and sign-off (17 min
in all, beside ``vlt``'s ``--release`` run):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 548 s
   FAIL  record       17 of 18 items passed, 0 s
           fail eco_changed_pct: 0.124, recorded as 0.1729 (within 0.00346)
   SIGNOFF FAIL vlt_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other figure of the level is as in the failed run above: the patch
moved, no cell did.

Figures, from sign-off's report of each level (slacks in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlt``
     - ``vlt_eco`` (57f13ff, signed off; the same in the failed run)
   * - Setup func SS / FF
     - +30.2 / +308.7
     - +9.3 / +304.0
   * - Hold func SS / FF
     - +25.4 / +6.3
     - +21.5 / +4.7
   * - Hold shift SS / FF
     - +17.8 / +6.3
     - +19.2 / +4.7
   * - Power / clock power
     - 109.84 / 4.57 mW
     - 110.11 / 4.65 mW
   * - Cell area, wire length
     - 6,248.2 um2, 464,240 um
     - 6,249.4 um2, 464,320 um
   * - Clock slew at TT
     - 50.1 ps
     - 52.4 ps
   * - Spares
     - 59 groups, 1,062 cells, 2.18%, 15.34 um
     - all as placed
   * - ECO change
     - -
     - 0.124%, 0 banned cells

The clock report of ``vlt`` (make reports): core_clk skew 100.8 / 67.2 ps
at SS / FF (targets 40 / 25, missed), mean insertion 385.1 ps at SS (300,
missed), the two trees' means 8.1 ps apart at SS (15, met), clock slew at
any sink 56.0 ps at SS (60, met), 1,748 hold buffers.

Worst paths, from sign-off's timer reports
(build/signoff/LEVEL/timing/MODE/CORNER):

.. code-block:: text

   vlt      func  SS setup: command_index[4]_reg -> u_etype.g_entry[27].u_gate.u_icg, slack 0.0302 ns
   vlt      func  SS hold:  u_etype.entry[478]_reg -> s4_desc[230]_reg, slack 0.0254 ns
   vlt      func  FF hold:  u_etype.entry[408]_reg -> u_etype.entry[586]_reg, slack 0.0063 ns
   vlt      shift SS hold:  scan_in[3] -> result[123]_reg, slack 0.0178 ns
   vlt_eco  func  SS setup: s3_desc[220]_reg -> u_resolve.xlate_vid[7]_reg, slack 0.0093 ns
   vlt_eco  func  SS hold:  staging_data[114]_reg -> command_data[114]_reg, slack 0.0215 ns
   vlt_eco  func  FF hold:  in_port[1] -> s1_desc[236]_reg, slack 0.0047 ns
   vlt_eco  shift SS hold:  scan_in[3] -> result[123]_reg, slack 0.0192 ns

.. figure:: img/release-1.4.png

   The routed ``vlt`` of this run before repair (build/vlt/reports/5_route.png).

Release steps
-------------

In the release clone at 57f13ff, with the locked limits now beside it, each
run with its own ``--out`` (7 jobs, two runs side by side):

.. code-block:: text

   vlt      --release   SIGNOFF PASS vlt: 30 passed; not applicable: frozen, antenna, rebuilt, levels            16 min
   vlt_eco  --record    SIGNOFF PASS vlt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                        (16 figures written to runs/signoff.csv)                                               14 min
   vlt_eco  --release   SIGNOFF PASS vlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
                        (record 18 of 18 against the renewed rows)                                             18 min
   vlt      --record    SIGNOFF PASS vlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
                        (16 figures written to runs/signoff.csv)                                               22 min

``--record`` renewed the ECO's rows from release 1.2's values: cell area
6,249.41 um2 (was 6,241.54), ECO change 0.124% (0.1729%), hold +4.7 ps
(+6.3), setup +9.3 ps (+12.8), power 110.112 mW (110.026), 35,706
synthesized cells (35,657), 34,674 timed endpoints (34,670) and
464,321 um of wire (457,838). ``vlt``'s ``--release`` run had passed its
record check against release 1.2's rows (within 2%); its ``--record`` run
renewed them: cell area 6,248.2 um2 (was 6,240.79), hold +6.3 ps (+5.0),
setup +30.2 ps (+24.0), power 109.839 mW (109.753), 35,706 synthesized
cells (35,657), 34,674 timed endpoints (34,670) and 464,243 um of wire
(457,772).

``make views`` and ``make views-eco`` (2 threads, 11 and 10 min):

.. code-block:: text

   vlt      check_views: PASS build/vlt/views: 11 views from build/vlt/6_final.odb (sha256 3a1225d37ffe), 655 pins alike in 6 views
            check_sdc_views: PASS func_SS  worst setup difference 0.377 ps, worst hold difference 0.086 ps
            check_sdc_views: PASS func_FF  worst setup difference 0.512 ps, worst hold difference 0.435 ps
            check_sdc_views: PASS shift_SS worst setup difference 0.378 ps, worst hold difference 0.086 ps
            check_sdc_views: PASS shift_FF worst setup difference 0.512 ps, worst hold difference 0.435 ps
   vlt_eco  check_views: PASS build/vlt_eco/views: 11 views from build/vlt_eco/6_final.odb (sha256 567c64f9739c), 655 pins alike in 6 views
            check_sdc_views: PASS func_SS  worst setup difference 0.449 ps, worst hold difference 0.159 ps
            check_sdc_views: 216 failures in func_FF: worst setup difference 6.527 ps (axi_araddr[6]), worst hold difference 5.852 ps (axi_araddr[5])
            check_sdc_views: PASS shift_SS worst setup difference 0.449 ps, worst hold difference 0.159 ps   (run by hand after the make target stopped)
            check_sdc_views: 218 failures in shift_FF: worst setup difference 6.527 ps (axi_araddr[3]), worst hold difference 5.852 ps (axi_araddr[5])

``vlt_eco``'s SDC views miss the project's bar of 1.0 ps at FF, on the
``csr_clk`` ports alone. An SDC view names one reference register for each
clock at both corners; the flow picks the register nearest the mean arrival
at each corner, here staging_data[21]_reg at SS and u_csr.aw_address[10]_reg
at FF, and the nearest register to both, staging_data[15]_reg, lies
6.526 ps from them (views log: ``func csr_clk counts from
staging_data[15]_reg/CLK, within 6.526 ps``). In ``vlt`` one register,
u_csr.ar_address[8]_reg, lay within 0.091 ps of both. Why the ECO spreads
the ``csr_clk`` arrivals so was not looked into; the views and the check
are left as they are, and the miss is listed in the README.

Mutants of the overtaken flag
-----------------------------

The three hand-made mutants of ``write_overtaken`` that survived the bench
were taken to a second miter of ``make formal`` (tests/formal/overtaken_miter.sv,
commit 9df7e89). It holds two copies of the slave, one of them the
mutant, each with its own core (vlt_command and vlt_ingress), behind both
reset synchronizers, and assumes legal resets: each reset pin low across at
least four rising edges of its clock, changing only after such an edge.

.. code-block:: text

   late_clear  (~write_done dropped)           successful proof by k-induction   DONE (PASS, rc=0)
   reset_only  (core_reset for ~core_alive)    successful proof by k-induction   DONE (PASS, rc=0)
   ready_only  (~core_ready for ~core_alive)   failed assertion overtaken_miter.outputs_agree ... step 19   DONE (FAIL, rc=0)

``make formal`` took 6 min with both miters. The ``ready_only`` trace: a
STATUS read and a COMMAND write are held, ``core_rst_n`` falls, and the
master takes the read response on the first ``csr_clk`` edge after the core
synchronizer's second flop holds the reset, while the core logic is not yet
in reset. The original answers the COMMAND SLVERR from its serving edge; the
mutant hands it to the core and answers SLVERR one ``csr_clk`` edge later.
Both answer SLVERR, which was all that the bench checked.

The bench was extended by a helper session that wrote no RTL (commit
20f89c8). ``held_case`` can now take the response on a chosen core edge
after the fall, and checks the refused COMMAND's response edge wherever the
response is taken after the second flop holds the reset. Runs under
``signoff run --only bench`` in that session's clone:

.. code-block:: text

   mutant    FAIL  bench  0 of 6 items passed
             BENCH FAIL cycle 25083: COMMAND 0x01010100 behind a held read response, taken on core edge 3 after the fall:
               held response taken on edge 25077, COMMAND response presented from edge 25081, not 25079
   original  PASS  bench  16 of 16 items passed   (held_command seeds 1, 2, 3, 4, 9 and 21 at both alignments)
   original  PASS  bench  16 of 16 items passed, PASS coverage 3 of 3   (the twelve runs of design.json)

The ``core_reset`` run grew from 26,268 to 28,610 ``core_clk`` cycles.

Takes on core edge 1 or 2 after the fall were printed in every run: the
COMMAND is served on edge 3 or 4, after the second flop holds the reset, and
answered from edge 5 or 6, as a command handed to the core. The flag is a
register, so on its serving edge the slave has not yet recorded the reset,
and the IDLE branch does not look at ``core_alive`` itself. By the RTL (not seen at the ports), the core can
capture such a command one core edge before its own reset; the
initialization erases its effect, and the entry checks pass. The interface
note reads as if such a command were refused at once and never reached the
core. Neither the RTL nor the note was changed; the README lists the
point.

At f0da830, with the extended bench, on the main clone and on release 1.4's
databases in the release clone, each with its own ``--out``:

.. code-block:: text

   --only lock,design,bench,coverage,mutants   PASS lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
                                               (lines 99.672%, branches 99.495%, survivor 106 as before)
   vlt      --only bench,gatesim               PASS bench 16 of 16, gatesim 24 of 24
   vlt_eco  --only bench,gatesim               PASS bench 16 of 16, gatesim 24 of 24

Not run
-------

- Release 1.3's ``--release``, ``--record`` and ``make views-meco``.
