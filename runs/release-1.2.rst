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
