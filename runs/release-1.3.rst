Release 1.3
===========

Release 1.3 takes the reserved VID rule (the interface note, Drop) into
release 1.2's kit-updated database in metal and vias alone, as the level
``vlt_meco`` (the specification, Metal-only ECO). Trials m1 and m2
(meco-m2.rst) ran on a base that was not release 1.2's.

Trial m3: the ECO on release 1.2's own database
-----------------------------------------------

``make signoff-meco`` in a clone of commit f08e46b, with
eco/base_cells.sha256 as later committed in 4c40d98 (uncommitted there),
``MECO_BASE`` at release 1.2's release clone (its fifth release run, commit
ad64e80), 3 threads and 3 sign-off jobs, 08:35 to 09:30 on 2026-12-24,
beside release 1.2's release steps. It is a trial: the base was not rebuilt
by ``make meco``.

- The base's cells matched the digest (``base_cells.txt: OK``).
- Cone compare: ``s5_result[17]_reg: 16 inputs before, 29 after``, 13
  descriptor bits added (``s4_desc[155]`` to ``[166]`` and ``[187]``);
  ``meco_cones: 7645 registers compared, 1 changed``.
- The patch took 19 spares (7 NOR2, 5 NOR3, 3 NAND2, 1 NAND3, 1 INV, 1
  AOI21, 1 OAI21) in groups g21, g22, g29, g30, g31 and g46, at most 23.1
  um from the pins each gate connects (reports/patch.rpt). 52 nets were
  routed, 261.7 um of wire before and 874.4 um after
  (reports/patch_nets.rpt).
- Held rounds, only the patch's nets moving:

.. code-block:: text

   round 1: held_check: FOUND 25 markers and 0 router violations, 26 nets to route again
   round 1: held_reroute: 25 obstructions over the markers; 11 nets routed again, 0 violations, 179 s
   round 2: held_check: FOUND 3 markers and 0 router violations, 6 nets to route again
   round 2: held_reroute: 28 obstructions over the markers; 11 nets routed again, 0 violations, 192 s
   round 3: held_check: PASS

- Masks changed (scripts/meco_layers.py, the start's GDS against the
  final): M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7; no layer
  below M1 and none of V7, M8, V8 and M9. M1 changes by 0.009 um2 at the
  rewired pins. The bound is the router's layer range, M2 to M7.
- The drop bit's D pin (scripts/meco_dpin.tcl, functional mode, updated
  rules): setup at SS +280.1 ps at the start and +160.8 ps after the patch;
  hold at FF +53.3 and +47.6 ps.
- ``make check-meco``: 1,026 spares where placed, 19 in use, 2.10% of cell
  area, largest distance 15.34 um; ``make meco-sim``: the scan and reset
  simulations passed.
- Sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS vlt_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Figures: setup +12.0 ps at SS, hold +4.9 ps at FF, power 110.14 mW,
  wire length 458,780 um, 41,072 placed cells.

.. figure:: img/meco-m3-patch.png
   :width: 100%

   Trial m3: the patch's wires (green) and the spares that it took, on
   release 1.2's ``vlt_eco``.

Release run
-----------

One ``make meco`` of commit 381018e from a fresh clone with an empty build
folder (/var/cache/vlt-rel13a/main), default thread counts, 08:45:47 to
12:02:15 on 2026-12-24 (3 h 16 min, beside release 1.2's release steps,
trial m3 and ``.ci/run`` in its first hour). It rebuilt release 1.2 from
commit ad64e80 under build/base (its routed DEF equal to release 1.2's
fifth run's; held rounds as in that run, the ECO's PASS in round 12), the
cells matched eco/base_cells.sha256 (``base_cells.txt: OK``), and the
patch's held rounds went 25, 3, then PASS, as in trial m3:

.. code-block:: text

   SIGNOFF PASS vlt_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``--release``, ``--record`` and ``make views-meco`` were started after it,
at the session's end, and their results are not in this record; the tag
v1.3 names commit 381018e in the project's working clone.
