Integration notes
=================

These notes are for the chip team that places the eight copies of ``vlt``.
They cover what the block expects from its neighbours and what the hand-off
views contain. The behaviour at the ports is defined in the interface note
(Calambac-VLT interface), and the floorplan, clocking and power grid in the
specification.

Pins
----

The block has 655 signal pins at a 0.096 um pitch. The descriptor pins are on
M4 on the west and east edges, and the AXI, clock, reset and scan pins on M5
on the north and south edges. The positions below are pin centres read from
the placed database, and the final database has the same. Within a bus the
bits are not in index order, so the abstract gives the place of each bit.

===================================================================  =======================================
Pins                                                                 Position (um)
===================================================================  =======================================
**West**, M4, 242 pins                                               x 0.042, y 55.644 to 78.780
``in_smac[47:0]``                                                    y 55.644 to 56.220, 74.844 to 78.780
``in_ready`` (output)                                                y 56.316
``in_port[4:0]``                                                     y 56.412 to 56.796
``in_otag_valid``, ``in_otag_tpid[15:0]``, ``in_otag_tci[15:0]``     y 56.892 to 59.964
``in_meta[90:0]``                                                    y 60.060 to 68.700
``in_len[13:0]``                                                     y 68.796 to 70.044
``in_itag_valid``, ``in_itag_tpid[15:0]``, ``in_itag_tci[15:0]``     y 70.140 to 73.212
``in_ethertype[15:0]``                                               y 73.308 to 74.748
``in_valid``                                                         y 78.684
**East**, M4, 261 pins                                               x 221.196, y 87.228 to 112.188
``out_drop``                                                         y 87.228
``out_ethertype[15:0]``                                              y 87.324 to 88.764
``out_itag_tci[15:0]``, ``out_itag_tpid[15:0]``, ``out_itag_valid``  y 88.860 to 91.932
``out_len[13:0]``                                                    y 92.028 to 93.276
``out_meta[90:0]``                                                   y 93.372 to 102.012
``out_otag_tci[15:0]``, ``out_otag_tpid[15:0]``, ``out_otag_valid``  y 102.108 to 105.180
``out_parity_error``, ``out_pcp[2:0]``                               y 105.276 to 105.564
``out_port[4:0]``                                                    y 105.660 to 106.044
``out_smac``, ``out_vid``, ``out_source``, ``out_valid``             y 106.140 to 112.188, interleaved
**North**, M5, 116 pins                                              y 138.198, x 148.572 to 220.188
``axi_araddr[15:2]``, ``axi_arvalid``, ``axi_arready``               x 148.572 to 149.916, bit 10 at 159.228
``axi_awaddr[15:2]``, ``axi_awvalid``, ``axi_awready``               x 150.012 to 151.452
``axi_bready``, ``axi_bresp[1:0]``, ``axi_bvalid``                   x 151.548 to 151.932
``axi_rdata``, ``axi_rresp``, ``axi_rready``, ``axi_rvalid``         x 151.740 to 155.292
``axi_wdata``, ``axi_wstrb``, ``axi_wready``, ``axi_wvalid``         x 155.388 to 158.940
``csr_clk``, ``csr_rst_n``                                           x 159.036, 159.132
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``                             x 219.900 to 220.188
**South**, M5, 36 pins                                               y 0.042, x 124.092 to 127.452
``scan_out``, ``scan_mode``, ``core_rst_n``, ``scan_en``             x 124.092 to 125.820, interleaved
``core_clk``                                                         x 125.916
``scan_in[15:0]``                                                    x 126.012 to 127.452
===================================================================  =======================================

The descriptor inputs enter within the central band, and the outputs and the
AXI pins are above the membership banks. The four pins of address bits 1:0,
which the slave ignores, are at the north-east corner.

Clocks
------

============  =====  ==================  ===============  =====================================================================
Clock         Pin    Functional          Scan shift       Phase
============  =====  ==================  ===============  =====================================================================
``core_clk``  south  943 ps (1.06 GHz)   10 ns (100 MHz)  reference
``csr_clk``   north  1,886 ps (530 MHz)  10 ns (100 MHz)  ``core_clk`` divided by two, rising edges aligned at the block's pins
============  =====  ==================  ===============  =====================================================================

The uncertainty is 28 ps for setup and 8 ps for hold in both modes. The block
times every transfer between the two clocks as synchronous and has no
synchronizer between them, so the chip must balance the two trees to the
block's clock pins, which are on opposite edges. The SDC states the relation
by giving both clocks on their ports with aligned edges and no latency. The
signed-off timing therefore covers no skew between the two pins beyond that
uncertainty, which it applies to every path, in either direction and at SS,
TT and FF alike. The Liberty timing models hold no path between the two
clocks, so a chip that times the block through them never sees these
transfers. The chip must hold the skew between the pins within that bound
itself, or time the block flat. Inside the block each
clock has its own tree, and the macro clock pins are clocked ahead of the flops
(the specification, Clock tree).

Resets
------

``core_rst_n`` and ``csr_rst_n`` are active low and may be asserted and
released at any time. Each must stay low across at least four rising edges of
its running clock, because its synchronizer is made of plain flops. At
power-up both resets must be asserted, as follows:

====  ==============================================  ======================================================================
Step  Pins                                            What the block does
====  ==============================================  ======================================================================
1     ``scan_mode`` low, both clocks running          ``scan_mode`` high would bypass the reset synchronizers.
2     ``csr_rst_n`` low, with the AXI master's reset  The csr logic is in reset from the third ``csr_clk`` edge after the
                                                      fall, and ``axi_bvalid`` and ``axi_rvalid`` fall on that edge, so the
                                                      AXI master should be reset by the same pin.
3     ``core_rst_n`` low, before or after step 2      The core logic is in reset from the fifth ``core_clk`` edge after the
                                                      fall.
4     ``core_rst_n`` high, once ``csr_rst_n`` has     The core logic leaves reset after the fourth edge and writes every
      fallen                                          SRAM row in 256 cycles. ``in_ready`` and ``STATUS.READY`` rise on the
                                                      260th rising edge of ``core_clk`` after the rise, so the 261st is the
                                                      first that accepts a descriptor.
5     ``csr_rst_n`` high, before or after step 4      The slave leaves reset after the second ``csr_clk`` edge. Its ready
                                                      outputs stay low until ``STATUS.READY`` is high.
====  ==============================================  ======================================================================

The csr reset must have begun before ``core_rst_n`` rises. A core that leaves
reset beside an unknown slave can take an unknown command from it, and a later
csr reset alone does not clear that. After power-up either reset may be
applied alone. The core reset clears the pipeline and the flop tables and
re-initializes every SRAM, which takes 256 cycles. The csr reset clears only
the AXI slave.

Port budgets
------------

The budgets are the specification's limits, and sign-off holds the SDC to
them. Every row but the last is for the functional mode. Every input is driven
by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF in both modes. A
budget counts from the mean arrival of the clock at the block's registers, not
from its clock pin.

===========================  ============  =======================================  =========================================
Ports                        Clock         Outside, max and min                     Inside
===========================  ============  =======================================  =========================================
``in_*`` inputs              ``core_clk``  input 380 ps, 0 ps                       535 ps to the S1 register, less its setup
``in_ready``, ``out_*``      ``core_clk``  output 425 ps, 0 ps                      490 ps from the clock edge
``axi_*``                    ``csr_clk``   input and output 940 ps, 0 ps            918 ps
``core_rst_n``               none          max delay 943 ps, hold cut               first synchronizer flop
``csr_rst_n``                none          max delay 1,886 ps, hold cut             first synchronizer flop
``scan_in``, ``scan_out``    none          ``scan_in`` held at 0, ``scan_out`` cut
data and resets, scan shift  its domain    input and output 3,000 ps, 0 ps
===========================  ============  =======================================  =========================================

The parser abuts the west edge and must present the inputs 380 ps after the
clock edge at the latest. ``in_ready`` comes from a flop and an AND gate and is
valid 425 ps before the next edge. The L2 stage on the east edge samples the
``out_`` ports, which are valid 425 ps before the edge, exactly 8 cycles after
the descriptor was accepted. It has no way to stall the block.

The AXI4-Lite port runs on ``csr_clk``. A command holds the port until it has
completed, at most 33 cycles of waiting for a slot plus 8 cycles of pipeline
(the interface note, Command timing), so polling is never needed. Under
full-rate traffic each command takes one descriptor slot.

Test
----

``scan_mode`` must be held low in functional use and high in every test mode,
since it bypasses the reset synchronizers. ``scan_en`` selects shift. There are
16 chains, chains 0 to 14 on ``core_clk`` and chain 15 on ``csr_clk``. Each
chain inverts an odd or even number of times, as the scan flops have only a QN
output. The placement and clock stages write the chain order beside their
databases (``scan_chains.txt``, ``scan_chains_cts.txt``). The clock stage
stitches the chains again by clock leaf, so its file holds the final order.
The chain files are not among the views.

Physical and power
------------------

The outline (221.238 x 138.240 um), the pin order along each edge and the macro
positions are fixed from RTL freeze. Signals route on M2 to M7 and M1 holds the
cell pins, so the block uses M1 to M7. M8 and M9 carry its power grid, which
the chip's bumps feed at a 50 um pitch for each rail. The block's share of the
static IR-drop budget is 3% of the supply on each rail, and the drop in the
chip's own supply network adds to it. The IR analysis assumes these bumps:

=========  ======================================================================================
Item       Assumed
=========  ======================================================================================
Columns    25 um apart, VDD and VSS alternating, a VDD column on the block's vertical centre line
Rows       50 um apart, one at the block's mid-height
Pads       16 um, each feeding every M9 strap of its net under it at three points 6 um apart
Bumps      every bump whose centre lies over the block
M9 straps  2.0 um wide, VDD and VSS 1.0 um apart, 6 um pitch for each net, on the bump columns
Limit      3% of 0.7 V, 21 mV on each rail
=========  ======================================================================================

The floorplan analysis loads the grid with the power budget of the
specification (Power):

===========================  =======  =======================
Consumer                     Each     Power
===========================  =======  =======================
six 256x64 macros            5.15 mW  30.9 mW
four 256x128 macros          8.03 mW  32.1 mW
eight 128x64 register files  7.97 mW  63.8 mW
standard cells, estimate              40 mW
total, at 0.7 V                       167 mW, 238 mA per rail
===========================  =======  =======================

The specification's IR budgets are 4 mW for each 256x64 macro, 6 mW for each
256x128 and 3 mW for each 128x64. Sign-off counts each macro's own Liberty
power on the workload and adds 1.15 mW, 3.15 mW or 0.15 mW to it. The table
counts every macro input at one transition a cycle, so it is an upper bound.
The measured workload power and drop are in the README.

Each copy's origin must lie on the bump grid in both axes, with the bump
columns and rows at the phase that the block's own analysis assumes. The block
is off the 50 um pitch in both axes, so copies set edge to edge would see the
bumps at other phases. Moved 21.238 um in x the drop stays under the limit
(1.57% VDD, 1.63% VSS at the floorplan), but moved 19.22 um in y a copy sees
two bump rows for each net and drops 3.44% (the design review, G3).

In the final database and its abstract every M9 strap is a pin of its net,
``VDD`` or ``VSS``, where the chip's bumps land. The ends of the M1 and M2
rails and of the M8 straps at the west and east edges are pins too.

Views
-----

``make views`` writes the views of the final database to ``build/vlt/views``.
It ends with a check that the abstract, both models, the netlist and both SPEF
files have the same pins with the same directions, and that each view was
written from the database that the manifest names. The ECO database takes the
same target with its own database, kit copy and extraction rules (see the
README). The views are built, never committed.

===================================  ======================================================
File                                 Contents
===================================  ======================================================
``vlt.gds``                          layout, a copy of the final stage's GDS
``vlt.lef``                          abstract, with every occupied layer obstructed
``vlt.v``                            netlist without tap, filler and decap cells
``vlt_SS.lib``, ``vlt_FF.lib``       timing models of the functional mode
``vlt_SS.spef``, ``vlt_FF.spef``     parasitics, extracted as sign-off extracts them
``vlt_func.sdc``, ``vlt_shift.sdc``  constraints of each mode
``vlt_model.sdc``                    the functional SDC without ``set_driving_cell``
``vlt.cells``, ``manifest.txt``      cell counts, and the database and every view by sha256
===================================  ======================================================

======  ===================  ====================================================
Corner  Supply, temperature  Liberty and extraction rules
======  ===================  ====================================================
SS      0.63 V, 100 C        the kit's, or the updated kit copy's for ``vlt_eco``
FF      0.77 V, 0 C          the kit's, or the updated kit copy's for ``vlt_eco``
======  ===================  ====================================================

Each corner is written in a session of its own. ASAP7 has one set of
extraction rules, so both SPEF files of one database hold the same parasitics.
The models are written from the model SDC with propagated clocks and zero
source latency, so the parent adds its own. They carry the SDC's 5% derates
and the 10% derate on the macros, whose views are typical only, so macro
timing in both models is an estimate. The supply pins are written as
``pg_pin`` groups at the corner's voltage. The mode SDC files source the
sign-off command's ``sdc.tcl`` for the mean clock arrival, so the parent needs
that file or the delays given against its own clocks.

ECO
---

The kit update bans 51 cells (every SLVT flip-flop, latch and clock gate, and
the AO333, OA333, AOI333 and OAI333 families in every Vt) and raises the unit
wire capacitance of M1 to M7 by 10%. Resistance, vias, M8 and M9 are unchanged.
The ECO (``vlt_eco``) takes the update on the first-closure database. It swaps
every banned instance for an allowed cell of the same function, extracts with
the updated rules, repairs setup, hold, slew, capacitance and fanout in both
modes at SS and FF, and routes incrementally. Only new and resized cells may
move. The outline, the pins and the macros stay where they are, so the pin
table above holds for both databases. Its own targets are no banned instance
and under 8% of the standard-cell instances changed. Its figures are in the
README and in runs/. In run release-eco it swapped no instance, since the
signed database held none of the banned cells, added 11 cells and resized 38
for the wider capacitance, and routed 206 nets again: 0.12% of the
standard-cell instances changed. The views of ``vlt_eco`` are the ones timed
against the updated kit.

Sign-off state
--------------

Releases 1.0 (commit b26fcc6) and 1.1 (commit 29320d4) are signed off at
both levels, with the same databases. ``signoff/pending`` holds only the
clock tree targets of release 1.1, which sign-off does not judge:

.. list-table:: Sign-off of the two databases
   :header-rows: 1

   * - Database
     - Run
     - Verdict
   * - ``vlt``
     - release-1.1-r2
     - ``SIGNOFF PASS vlt: 29 passed``; ``--release`` PASS at 29320d4 (29 passed)
   * - ``vlt_eco``
     - release-1.1-r2
     - ``SIGNOFF PASS vlt_eco: 30 passed``; ``--release`` PASS at 29320d4 (30 passed)

Release 1.2 adds spare cells to the same design for later metal-only
changes, and is not yet signed off (runs/release-1.2.rst). Its spares are
locked cells of the block's own rows and need nothing from the chip.

The run records and the README give the figures. The views of ``vlt_eco``
are timed with the updated kit, whose 10% more wire capacitance took the
functional mode's worst path from +25.8 to -7.0 ps of setup at SS before
the ECO's repair (+18.1 ps after it); take them, not those of ``vlt``, for
a chip built with the update.

Sign-off's own notes say what it did not judge, and integration should
read them before taking the views: the deck ran on 65 of the die's 322
windows; LVS traced the GDS's metal and vias to the cells' pins and
extracted no device, since ASAP7 has no LVS deck; the macros are black
boxes with typical timing views only, so paths through them, their power
and the IR drop are estimates.
