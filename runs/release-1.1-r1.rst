Run release-1.1-r1
==================

One ``make signoff`` of commit 488ecb4 from a fresh clone with an empty build
folder, with the skew-balanced tree (attempt t5 of the clock tree attempts)
as the clock stage. It ran alone, apart from a few one- and two-thread
report sessions during detailed routing, and took 2 h 18 min. Neither level
signed off, so it is not a release, and the default clock stage of the
flow is again release 1.0's tree.

.. code-block:: text

   SIGNOFF FAIL vlt (not signed off): 27 passed; failed: clocks, record
   fail slew/func/TT: 72.867 ps (at most 60), s4_desc[193]_reg/CLK; 2 of 7645 pins over
   SIGNOFF FAIL vlt_eco (not signed off): 26 passed; failed: gatesim, routing, clocks, record
   fail rules/Corner_Spacing/M2: 1 in .../vlt_eco/routing/violations.txt: _18383_ and net5643
   fail final/test=counters,csr_phase=1: fails from seed3: BENCH FAIL cycle 2: AXI ready
        high for edge 4 (awready 0 wready 1 arready 1), while it must be low

The record failures only compare against release 1.0's recorded figures
(cell area +2.8%, wire length +5.2%) and would have been recorded again.
The ECO's gate-level failure was not analysed in this session. The ECO's
held rounds ended on one M2 corner-spacing marker that alternated between two
places (rounds 6 to 9).

Targets
-------

Figures from this run's extracted final databases, in the project's clock
report (which now equals sign-off's clock arrival and skew) and hold census.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - release-1.1-r1
     - Result
   * - ``core_clk`` skew SS, at most 40 ps
     - 98.4 ps
     - 60.8 ps
     - missed
   * - ``core_clk`` skew FF, at most 25 ps
     - 69.7 ps
     - 53.1 ps
     - missed
   * - ``csr_clk`` skew SS / FF
     - 22.2 / 16.6 ps
     - 12.5 / 11.0 ps
     - reported
   * - mean insertion SS, at most 300 ps
     - 365.9 / 376.4 ps
     - 372.6 / 375.7 ps
     - missed
   * - trees' means apart, at most 15 ps, SS / FF
     - 10.5 / 8.6 ps
     - 3.1 / 11.0 ps
     - met
   * - hold buffers, at most 1,000
     - 1,841
     - 1,878
     - missed
   * - scan link / core to core / port / core to csr
     - 900 / 627 / 311 / 3
     - 679 / 879 / 317 / 3
     -
   * - setup SS ``vlt``, at least +30 ps
     - +25.8 ps
     - +15.6 ps
     - missed
   * - setup SS ``vlt_eco``, at least +20 ps
     - +18.1 ps
     - +1.8 ps
     - missed
   * - hold, both modes, SS / TT / FF
     - met
     - +19.1 / +12.9 / +5.2 ps worst
     - met
   * - clock power, below 4.59 mW
     - 4.59 mW
     - 5.65 mW
     - missed
   * - block power, at most 109.7 mW
     - 109.7 mW
     - 110.9 mW
     - missed
   * - clock slew, at most 60 ps
     - met
     - 81.9 ps SS, 72.9 ps TT
     - missed
   * - scan shift simulation, 16 chains
     - pass
     - pass
     - met

Cause
-----

At the clock stage the tree had 31.0 ps of skew at SS and 24.6 ps at FF.
Routed and extracted it had 60.8 and 53.1 ps. The branch pads were counted
on the placement estimate, and the routed clock wires and the hold buffers
of the repair stage moved the branches apart again, so pads that are counted
before routing cannot hold a 40 ps skew at this size. The spread by clock
gate grew from 22.8 ps to 38.0 ps at SS.

The tree also cost what it was meant to give back. It has 1,422 clock
buffers at the clock stage, clock power rose by 23%, and the pads
lengthen the uncommon part of pipeline paths between branches, so the
core-to-core hold buffers rose from 627 to 879. Stitching the scan leaves
latest first cut the scan-link buffers from 900 to 679, and that part is
worth keeping. The slew misses are two leaf pins at the far end of a
BUFx12 leaf net (``s4_desc[193]_reg``), where the extracted wire is longer
than the estimate.

Worst paths
-----------

Sign-off's own timer reports, worst setup path at SS and worst hold path at
FF in each mode.

.. code-block:: text

   vlt func SS setup:   command_index[2]_reg -> result[66]_reg, slack 0.0156 ns
                        data arrival 1.2601, reconvergence pessimism 0.0345, 37 cells
   vlt func FF hold:    u_etype.entry[1458]_reg -> u_port_table.entry[184]_reg, slack 0.0052 ns
   vlt shift SS setup:  core_rst_n -> in_ready (max delay), slack 3.6210 ns
   vlt shift FF hold:   u_etype.entry[1458]_reg -> u_port_table.entry[184]_reg, slack 0.0052 ns
   vlt_eco func SS setup: command_index[8]_reg -> result[27]_reg, slack 0.0018 ns
   vlt_eco func FF hold:  u_etype.entry[2300]_reg -> s2_desc[104]_reg, slack 0.0063 ns

The setup limit is the command result path, from the command index through
the table read-back multiplexing (33 to 37 cells), and it lost 10 ps to the
larger clock latency on its capture side. The hold limit is a short path
between the EtherType entries and the port table registers on different
gated branches, which repair left at its 5 ps margin. The shift mode's worst
setup path is a max-delay path from the reset port, with 3.6 ns to spare.

Time by stage
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan, placement
     - 5.5
   * - clock tree
     - 7.3
   * - global route
     - 3.8
   * - detailed route (12 threads)
     - 48.3
   * - repair, extraction and incremental route
     - 12.6
   * - finish and reports
     - 3.9
   * - simulations and sign-off of ``vlt``
     - about 10
   * - ECO (swap, repair, held rounds) and sign-off of ``vlt_eco``
     - 57

.. image:: img/release-1.1-r1.png
   :width: 600

.. image:: img/release-1.1-r1-tree.png
   :width: 600

The second picture is the routed clock tree, drawn as in the clock tree
attempts record.
