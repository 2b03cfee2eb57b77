Router cost by suspect (run route-probe)
========================================

The detailed router's first iteration costs about 5 CPU hours on the whole
block (run full-p1), so each idea about its pace took a day to judge. We
cut the global-routed database of run full-p1 (5_1_grt.odb, commit 5439508)
into windows of about 50 x 50 um and ran the router's first iteration only
on each, with one suspect taken out at a time. The scripts are in
scripts/drt_probe (``run.sh WINDOW VARIANT``, table by ``summary.tcl``, which
fails on a missing or unfinished run).

- Cells outside a window, ports outside it and nets left with fewer than two
  pins are removed. Macros are kept only whole. Rows and grid shapes are
  clipped to the window, and the project's routing layers and adjustments
  are applied before global route.
- w1 (45,0)-(97,50) holds register files C2 to C5 and the rows above them,
  w2 (104.5,88)-(154.5,138.24) the two MAC banks and their rows, and w3
  (40,40)-(90,90) rows only. w3 holds 46% cell area, as the central band
  does, against 24% in w1 and w2.
- Every variant ran on 3 threads, one at a time, beside the 12-thread route
  of run full-p1. No run was repeated, so the noise is not known. Between
  the w1 variants, CPU time moved by about 6% either way.

w3 stands for the block. It took 0.41 CPU seconds and left 0.24 violations
per cell, against 0.40 and 0.26 for the whole first iteration of run full-p1.

.. list-table:: First iteration on the windows (summary.tcl)
   :header-rows: 1

   * - Window, variant
     - Iteration CPU
     - Violations
     - On M2, M3, M4
   * - w3, as routed
     - 53:19
     - 1,912
     - 1,119, 366, 287
   * - w3, no M5 to M8 stacks on the rail columns
     - 52:41
     - 1,820
     - 1,037, 306, 324
   * - w3, no M2 to M5 stacks on the rails
     - 40:16
     - 1,601
     - 1,118, 224, 147
   * - w3, grid above M2 removed
     - 29:46
     - 1,588
     - 1,134, 281, 125
   * - w3, flat adjustment of 0.25 on M2 to M7
     - 54:11
     - 2,424
     - 1,630, 467, 223
   * - w2, as routed
     - 9:25
     - 356
     - 190, 41, 60
   * - w2, no macro grid
     - 8:59
     - 298
     - 165, 41, 55
   * - w2, no M2 to M5 stacks on the rails
     - 6:15
     - 225
     - 154, 30, 12

What the windows show:

- The stacks from the M2 rails up to the M5 columns are the grid's largest
  cost. Without them, CPU falls by 24% in w3 and 34% in w2, M3 and M4
  violations by 40 to 50%, and markers that name a supply net from 123 to 10.
- The whole grid above M2 costs 44% of w3's CPU. The stacks explain about
  13 of those 23.5 CPU minutes, and no run split the rest between the M5
  columns and the M8 and M9 straps.
- The M5 to M8 stacks and the macro grid change CPU by 10% or less. The macro
  grid halves the M6 violations in w2 (25 to 12).
- The M2 violations do not come from the grid. They stay at about 1,120 in
  w3 with or without it, and 5 of them name a supply net. Most are
  end-of-line keep-out and recheck markers at the cell pins in the dense
  rows. The stock flat adjustment makes them worse.
- Scaled from w3, a block without rail stacks would still take about 3.8 CPU
  hours in the first iteration, and without any grid above M2 about 2.8,
  which is 35 minutes of 8 threads for the first iteration alone. The grid
  cannot bring the route well under an hour by itself. The rows' density
  and pin access, which these runs did not vary, are the next suspects.

Not covered:

- Nets crossing a window's edge are dropped, so the windows lack through
  traffic (M6 at 5.8% of capacity in w1, 28.7% in the block), and the block's
  M6 markers cannot appear. Adding ports on the edge stopped the router
  (DRT-0255).
- The crops carry no SDC, so clocks were routed as signals.
- Padding, density and the router's later iterations were not varied. Not
  every variant ran in every window.
