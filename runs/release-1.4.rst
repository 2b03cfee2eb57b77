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
