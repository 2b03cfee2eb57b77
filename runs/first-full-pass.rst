First full pass (run full-e32a)
===============================

We took the trial netlist at ``ETYPE_ENTRIES`` 32 from placement through the
clock tree, routing, fill and GDS with ``make``, and ran the whole sign-off on
the result. The stages through detailed routing ran from the scripts of
commit 3cf398c and the finish stage from those of commit 8ed33de, at 8
threads and 14 for the detailed router. The picture (runs/img/full-e32a.png)
is drawn from the routed DEF by flow/lib/layout_image.py and shows cells,
macros, blockages and pins, not wires. The RTL is that of commit 8177146, unchanged
since, and the die outline is the frozen 221.238 x 138.240 um.

Stages
------

- Placement now stitches the 16 scan chains by location after global
  placement. The 7,639 scan flops form 15 ``core_clk`` chains of 491 or 492
  flops and one ``csr_clk`` chain of 271, with 754 to 1,193 um of wire per
  chain. Setup at SS with ideal clocks was +49.7 ps, as before the chains.
- The clock tree stage built one LVT tree for each clock and hung the 18
  macros on branches of their own from the ``core_clk`` port. Seven delay
  buffers after ``csr_clk`` brought its mean arrival to within 1.4 ps of
  ``core_clk``'s at FF.
- Before hold repair, 1,625 endpoints failed hold at FF, none of them a macro
  input: 1,192 register to register on ``core_clk``, 240 from ``core_clk``
  inputs, 128 from ``csr_clk`` registers to ``core_clk`` ones and 65 in the
  ``csr_clk`` domain. The repair to a 10 ps margin inserted 4,141 hold
  buffers. The scan inputs are among these endpoints, because the SDFH
  flops' SI arcs are timed with ``scan_en`` held at 0, so the shift pass that
  follows, with ``scan_en`` at 1, found nothing more.
- The global route had no overflow on any layer, with at most 37% of the
  capacity used (M2). Global-route parasitics cost 150 ps of setup against
  the placement estimate, with 175 endpoints failing and the worst on the
  enable of a csr staging buffer's clock gate (-112.8 ps). Resizing 23 cells
  recovered it, and 192 more hold buffers took FF hold back to +10 ps.
- The detailed router ran two iterations. Its first ended with 16,338
  violations (2,011 of them M6 spacing and 3,315 M2 end-of-line keep-out), its second with 2,950, and the stage kept that database, as ``ROUTE_MAX_VIOLATIONS`` allows for this first pass.

.. list-table:: Clock arrival at the registers after the tree (placement parasitics)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Registers
   * - ``csr_clk``
     - SS
     - 342.0
     - 330.1
     - 354.5
     - 273
   * - ``core_clk``
     - SS
     - 358.4
     - 322.1
     - 400.6
     - 7,372
   * - ``csr_clk``
     - FF
     - 199.8
     - 191.2
     - 208.0
     - 273
   * - ``core_clk``
     - FF
     - 201.2
     - 175.2
     - 231.4
     - 7,372

The macros lead the flops' mean by 22 to 91 ps at SS and 15 to 63 ps at FF.
The translation banks X0 and X1 lead by only 15 and 17 ps at FF, the least
of all. No macro input failed hold even so.

.. list-table:: Timing by stage (functional mode)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
     - Hold buffers
   * - placement
     - estimate, ideal clocks
     - +49.7 ps
     - 0
     - -
     - -
   * - clock tree and repair
     - estimate
     - +36.4 ps
     - 0
     - +7.7 ps
     - 4,141
   * - global route, before repair
     - global route
     - -112.8 ps
     - -4,788 ps
     - -18.5 ps
     - -
   * - global route, after repair
     - global route
     - +23.6 ps
     - 0
     - +10.0 ps
     - 192 more
   * - detailed route
     - extracted (flow)
     - +175.0 ps
     - 0
     - -29.6 ps, -3,709 ps in all
     - -

The detailed router
-------------------

The global route left no overflow, yet the detailed router did not converge.
Its first iteration ran 38 minutes on 14 threads (65 minutes on 8 in an
earlier try that we stopped during its second iteration) and ended with
16,338 violations, the second took 44 minutes more and left 2,950. The
remaining violations by layer, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     72      0     39      0     18      0     11      0
    EOL                  0    129      0     37      0     55      0      4      0      8      0      0
    Metal Spacing       33     38      0    121      0     99      0     26      0    348      0      1
    Recheck              5    180      0    135      0     16      0      0      0      0      0      0
    Short                0     68      3    315      0     39      0      5      0     38      0     67
    eolKeepOut           0    633      0    122      0    221      0     11      0     53      0      0

Demand was low on every layer (M2 37%, M4 34%, M6 25% at global route), so
the cause is local. Every M9 strap drops a via stack onto each rail of its
net, a column of stacks every 1.8 um across the die, and each stack puts a
pad on every layer from M2 to M8. ``scripts/drc_by_strap.tcl`` counts the
router's violations against those columns::

    violations: 2950, under the stack columns: 1587 (53.8%)
    the 123 columns, 0.1 um wider on each side, cover 28.9% of the die width

So the violations gather under the stacks at about 1.9 times their share of
the area, but the other half lie elsewhere. Halving the M9 pitch to 7.2 um
in a scratch floorplan left short rail segments between macros with no strap
(PSM-0069, unconnected taps at x = 35.3 um), so the grid needs a sparser
stack pattern that still reaches every row segment, not just wider spacing.

The flow's own extraction after routing gave +175.0 ps of setup at SS (the
global-route estimate had +23.6) and -29.6 ps of hold at FF on many
endpoints, with the launch clock through a clock gate's branch arriving
45 ps before the capture clock through the register tree. Sign-off, with its
own extraction, found hold nearly met in the functional mode (below).

Sign-off
--------

``signoff run signoff/vlt.toml --record`` on the final database and GDS,
in the functional and shift modes at SS, TT and FF, ended::

    SIGNOFF FAIL vlt (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to runs/signoff.csv, which the run's ``--record`` wrote.
Every failing item stands in signoff/pending with its figure. A first try of
the run stopped at the final netlist, because the macro clock branches'
buffers and nets shared their names; finish now renames such nets (75).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - -13.6 ps (one endpoint) / +197.4 ps / +288.1 ps
   * - Hold WNS, func, SS / TT / FF
     - +19.7 ps / +7.2 ps / -6.4 ps (10 endpoints, -22.6 ps in all)
   * - Setup WNS, shift, SS
     - +3,570 ps
   * - Hold WNS, shift, SS / TT / FF
     - -54.8 ps / -42.0 ps / -34.2 ps, at the ``scan_in`` ports and ``csr_rst_n``
   * - Clock latency, skew, port skew, clock slew
     - 338 ps, 82 ps, 39 ps, 50.8 ps (all within the clocks check)
   * - Router violations (sign-off's count), shorts
     - 2,493, with 436 shorts, 68 shorted nets in LVS
   * - DRC markers beyond the stock blocks' classes
     - 26,248, of them 16,783 V8 spacing and 8,723 V8 width in the grid
   * - Static IR drop, VDD / VSS
     - 3.18% / 3.00% (limit 3%)
   * - Power on the workload
     - 160.6 mW (148.6 mW in the macros)
   * - Placed cells, cell area, utilization
     - 41,494, 6,398 um2, 61.2% of the core with the macros
   * - Wire length, vias
     - 404,702 um, 479,724
   * - Coverage, mutants
     - 99.7% lines, 99.5% branches, 100% and 95% of mutants

Our own scripts on the final database and netlist:

- ``make reports``: on extracted parasitics the clock tree inserts 207 ps
  (SS) and 121 ps (FF) on ``core_clk`` with 57 and 34 ps of skew, and
  279 ps and 163 ps on ``csr_clk`` with 19 and 10 ps. The port registers lie
  within 25.4 ps (SS) and 15.2 ps (FF) of their clock's mean. The macros now
  lead the flops' mean by only 5 to 52 ps at SS and 5 to 32 ps at FF (X0 and
  X1 by 5.3 ps), far less than the 60 ps aimed at, because the register
  tree came out much faster once extracted than its placement estimate. The
  block has 4,435 hold buffers. Utilization of the core is 61.2% with the
  macros, 35.7% beside them, and 19 cells (0.05%) are SLVT.
- ``make scan-sim`` on the final netlist: all 16 chains shift, 7,639 flops,
  no state or ``scan_out`` error.
- ``make reset-sim`` on the final netlist: no control output is unknown
  after both resets or after the csr reset alone.

Not run or not checked
----------------------

- No timing, slew or hold repair runs after the detailed route, and no ECO
  stage exists yet.
- The flow does not buffer the ports (7 AXI ports fail ``port_buffers``).
- The shift-mode hold at the ports is not repaired by the flow, which times
  shift hold on the functional SDC only.
- The detailed route was cut at two iterations, so nothing here says
  whether the present grid can route clean at all.
- The hand-off views (LEF, Liberty, SPEF, SDC) are not written yet.
