Clock tree attempts for release 1.1
===================================

Every attempt rebuilt the tree of release 1.0 from its placed database and
was judged at the clock stage on the placement estimate, clock wires on M5,
with the latency measure of the specification (Clock tree). Release 1.0's
own tree, read the same way on its extracted routed database, had 98.4 ps of
``core_clk`` skew at SS and 69.7 ps at FF, and 365.9 ps of mean insertion.

The causes that the issue named were read in the reports first.

- Clock wire estimate. The setup already estimates clock wires on M5
  (``set_wire_rc -clock -layer M5``), and the clock nets route on M2 to M7,
  so that was not the cause.
- Fanout limit. The ASAP7 Liberty carries no ``max_fanout``, so the leaves
  were not bound to 8 by the library.
- One buffer size. The stock tree used BUFx12 everywhere. Larger trunk cells
  changed the insertion by less than 10 ps (attempts v3, t4).
- Root against register density. The BUFx2 that the SDC puts on each clock
  port drove the whole root net, which took 66 to 90 ps at SS. A BUFx24 at
  the pin took that to about 50 ps.
- Gated against ungated branches. The builder's delay buffers overshot the
  gated branches by 40 to 70 ps, and the latest branches were the 19-register
  gates of ``u_port_table``. This was the main source of skew.

.. list-table:: Attempts (core_clk, clock stage, placement estimate)
   :header-rows: 1

   * - Attempt
     - Tree
     - Skew SS
     - Skew FF
     - Mean SS
     - Outcome
   * - v1
     - stock, as release 1.0
     - 82.8 ps
     - -
     - -
     - reference
   * - v2, v4
     - ``-no_insertion_delay``
     - 175 to 191 ps
     - -
     - -
     - rejected, the gated branches go unbalanced
   * - v3
     - BUFx12, BUFx16f, BUFx24, root BUFx24, gates clustered by 8 within 50 um
     - 54.8 ps
     - 36.0 ps
     - 384 ps
     - skew halved, not met
   * - t1, t2
     - v3 with the builder's delay buffers replaced by BUFx4 pads balanced at FF
     - 62 to 75 ps
     - 37 to 38 ps
     - 390 to 400 ps
     - rejected, a BUFx4 pad is three times slower at SS than at FF
   * - t3
     - BUFx12 only, leaves of 12 within 40 um, BUFx12 pads balanced at SS
     - 31.0 ps
     - 24.6 ps
     - 369.1 ps
     - skew met, hold buffers up (below)
   * - t4
     - BUFx12 and BUFx16f, leaves of 10 within 30 um, BUFx8 pads
     - 85 ps
     - -
     - -
     - rejected, earliest register at 297.4 ps
   * - t5
     - t3, scan leaves stitched latest first
     - 31.0 ps
     - 24.6 ps
     - 369.1 ps
     - chosen

Attempt t6 (t5 with leaves of 16 within 50 um) was running when its machine
was replaced, and no figure of it survives. The pictures of v1 to t4 were
lost with the same machine. The picture of t5 (below) was drawn again from
the same settings at commit 488ecb4, whose clock stage gave the same figures
to 0.1 ps.

Hold buffers
------------

The skew of t3 cost hold. The trial hold repair at FF of the clock stage
asked for 1,954 buffers against release 1.0's 1,624 at the same stage. The
pads lengthen the uncommon part of pipeline paths between branches, where
the 5% derates act, so core-to-core paths needed more (709 against 473), and
the scan links between leaves needed 935 against 847. Attempt t5 stitched
each chain's leaves latest first, so that a link between leaves runs from a
later clock to an earlier one.

.. list-table:: Hold buffers at the clock stage (``scripts/hold_census.tcl``)
   :header-rows: 1

   * - Class
     - Release 1.0
     - t3
     - t5
   * - core to core
     - 473
     - 709
     - 696
   * - port
     - 306
     - 307
     - 307
   * - scan link
     - 847
     - 935
     - 543
   * - core to csr
     - 3
     - 3
     - 3
   * - total
     - 1,624
     - 1,954
     - 1,549

Clock stage of t5, from ``4_cts_clock.rpt`` and the clock report:

.. code-block:: text

   clock     corner  registers  mean_ps  min_ps  max_ps  skew_ps
   core_clk  SS           7372    369.1   352.7   383.7     31.0
   core_clk  FF           7372    234.2   222.1   246.7     24.6
   csr_clk   SS            273    383.2   377.3   387.7     10.4
   csr_clk   FF            273    232.7   226.7   236.1      9.4
   branch balance pass 0: 119 pads, 20.5 ps a pad at ss
   branch balance pass 1: 162 pads, 21.9 ps a pad at ss
   restitch: 5529 links between clock leaves before, 1587 after
   clock balance: 8 delay buffers after csr_clk, 5.0 ps apart at ff
   clock slew at any sink              SS             61.3       60.0  missed

Insertion
---------

No attempt brought the mean insertion near 300 ps at SS. Three different
approaches were tried: no insertion delay in the builder (v2, v4), larger
trunk buffers and tighter clusters (v3, t4), and a strong port buffer with
the builder's delay buffers removed (t3, t5). The best is 369.1 ps. A gated
register sits about ten stages of 25 to 35 ps at SS below its port (port
buffer, root, trunk, gate, gated subtree, leaf, pads), so the stock builder
cannot reach 300 ps here, and the target is listed as missed.

.. image:: img/tree-t5.png
   :width: 600

The picture shows the tree of t5 at the clock stage: buffers blue, clock
gates orange, macro branches red and register leaves grey. ``core_clk``
enters at the south edge and ``csr_clk`` at the north edge, and it was drawn
by ``scripts/clock_tree_dump.tcl`` and ``scripts/clock_tree_image.py``.
