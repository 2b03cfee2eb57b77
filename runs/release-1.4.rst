Release 1.4
===========

Release 1.4 builds ``vlt`` and ``vlt_eco`` through the whole flow from
main's RTL, which holds two changes against release 1.2's: the reserved VID
rule (the interface note, Drop), which release 1.3 took in metal alone, and
the mend of the slave below. Both are therefore in the base layers, and no
metal-only level follows.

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
  proved, and the three stay listed.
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
run, since the level is not signed off. The marker was not mended in this
session: a scripted stage that frees the wires near it and routes them
again, on the shift repair's database, and then the finish and sign-off
again, are the next step.

Figures, from sign-off's report of each level (slacks in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlt``
     - ``vlt_eco`` (FAIL)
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

Not run
-------

- ``--release`` and ``--record`` of either level, and ``make views`` and
  ``make views-eco``.
- The scripted mend of the ECO's marker, and a new sign-off of ``vlt_eco``.
