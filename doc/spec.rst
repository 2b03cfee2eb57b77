Calambac-VLT specification
==========================

Calambac-VLT is the ingress VLAN classification and tag translation block of a
4.8 Tb/s switch. The chip has eight ingress pipelines of six 100GbE ports, and
each pipeline holds one copy of ``vlt``. In every ``core_clk`` cycle the block
takes one parsed descriptor from the parser on its west edge, looks it up in
five tables, counts it in a sixth and hands it, with its resolved VID,
priority and rewritten tags, to the L2 stage on its east edge exactly 8 cycles
later. Software reaches every table through an AXI4-Lite port on the north
edge.

The block is closed flat, as one level named ``vlt``, on ASAP7 at 943 ps at
the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and registers is
defined in the interface note (Calambac-VLT interface). This note gives the
structure behind it, the floorplan and clocking, and the sizes and margins
they are derived from.

Pipeline
--------

A descriptor sampled on rising edge *k* is held in the S1 register from *k*
and leaves the S8 register after edge *k* + 7, so the L2 stage samples it on
edge *k* + 8. The latency is constant. The requirements allow 12 cycles, so
four stay spare for later retiming.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit (module)
     - Work in the cycle
   * - S1
     - ingress (``vlt_ingress``)
     - input register at the west edge; a software or init slot is taken here
       in a cycle with no descriptor
   * - S2
     - hash front end (``vlt_hash``), ``vlt_etype``, ``vlt_port_table``
     - four translation hashes and two MAC hashes, registered once per macro
       pair; port default read; EtherType compare and entry parity
   * - S3
     - flight
     - row registers drive the six lookup macros, which latch at the end of
       S3; EtherType priority select
   * - S4
     - ``vlt_xlate``, ``vlt_macvlan``
     - key compare in every way, parity check, lowest-way hit select
   * - S5
     - ``vlt_resolve``
     - resolution order, priority, accepted frame types; counter C1
   * - S6
     - ``vlt_member``
     - VID row address reaches the membership macros and the row parity flops
   * - S7
     - ``vlt_member``
     - each bank reduces its 128-bit row to one bit, bank select, row parity
   * - S8
     - ``vlt_egress``
     - tag rewrite, drop and error flags, output register at the east edge

The hashes are fixed H3 matrices, listed in the interface note, so that
software can place entries. The translation key carries a 2-bit tag format so
that an untagged frame never matches a tagged entry.

Counter unit
------------

The counter unit (``vlt_counter``) hangs off S5 and keeps one word of 28 bits
of packets and 35 bits of bytes for each of the 1,024 translation entries, in
eight 128x64 register files. The register file is chosen by index bits 9:7
(way and the top row bit) and the row by bits 6:0.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Work
   * - C1
     - S5
     - hit index to the read port of one register file
   * - C2
     - S6
     - read word registered; index compared with the three older updates
   * - C3
     - S7
     - operand select, parity check, add one packet and ``in_len`` bytes
   * - C4
     - S8
     - result register drives the write port
   * - C5, C6
     - after S8
     - the two previous results, kept for forwarding

An update that reads a row within three cycles of an older update's write
would see a stale word, so the results and indices of the last three updates
are kept, in C4 and the two registers after it. In C2 the new index is compared
with them, and in C3 the most recent match selects the operand. The add and the
forwarding mux therefore finish in one cycle from registered operands. A read
and a write of one row on the same edge return the old word, and the
forwarding covers that case too.

Software reads, writes and clears of a counter, and the clear that comes with a
translation write, use the same steps. A clear returns the forwarded value and
leaves zero, which is written and forwarded like any other result, so a hit
right behind a clear adds to zero. The parity of the register file word is
checked in C3. An error sets the descriptor's ``out_parity_error`` and travels
with the result and its forwarded copies, and the word is written back with
bad parity until software writes or clears it.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Storage
     - Index
   * - translation
     - 4 x ``fakeram_256x64``, 1,024 entries, 4-way
     - way hash
   * - MAC VLAN
     - 2 x ``fakeram_256x64``, 512 entries, 2-way
     - way hash
   * - membership
     - 4 x ``fakeram_256x128`` and 1,024 parity flops
     - VID[11:2]
   * - counters
     - 8 x ``fakeregfile_128x64``, 1R1W, write mask tied high
     - translation entry
   * - EtherType classifier
     - flops, ``ETYPE_ENTRIES`` entries
     - lowest matching entry
   * - port defaults
     - flops, 32 entries
     - ``in_port``

Each memory sits behind a wrapper (``vlt_sram_1rw``, ``vlt_rf_1r1w``) with a
behavioural model of our own. The kit's register file model has other ports
than its views, and its SRAM model ORs a write into the old word.

Every membership row is full (four VIDs of 32 ports), so its even-parity bit is
kept in a flop beside the banks and written with the row.

Software access
---------------

The AXI4-Lite slave (``vlt_csr``) holds a 128-bit staging buffer and a command
register. A command is handed to the core side (``vlt_command``) as a level
request, together with a copy of the staging buffer, and the core raises
``BUSY``. The command then waits for a free S1 slot, a cycle in which no
descriptor is accepted. After 32 cycles of waiting, ``in_ready`` is held low
for one cycle to make one. The slot travels down the pipeline and touches each
table in the stage where descriptors read it, so descriptors ahead of it see
the old contents and those behind see the new. Only the slot's control fields
travel. The write data stays in the core command register for the command's
whole life, and read data is caught in a result register at the stage where
the table's data appears. ``BUSY`` falls when the slot leaves S8. The slave then
copies the result into the staging buffer and sends the write response.

The slave holds every AXI ready output low while ``BUSY`` is high, so a command
never meets an older one, even after a csr reset that the core did not see.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``csr_clk`` (1,886 ps) are separate ports. The chip
divides ``csr_clk`` from ``core_clk`` with rising edges aligned, and the SDC
gives both clocks on their own ports with that phase, so every transfer
between them is timed by STA and needs no synchronizer. Every request from
``csr_clk`` to ``core_clk`` is a level that stays until the core answers, so
the core never needs to know the csr phase.

Each reset goes through plain flops in its own domain, on both edges: two for
the csr reset and four for the core reset. Every other flop of the domain sees
only that synchronized reset, so all of them enter and leave reset on the same
edge. The slave also samples the second flop of the core synchronizer, so it
closes the AXI port before the core logic enters reset. A complete
write that the slave holds while the core is in reset or initialization,
behind a response the master has not yet taken, is marked as overtaken
(``write_overtaken``), and a command in it is answered SLVERR when it is
served, without a request to the core. ``scan_mode`` selects the pin
instead. Flops are reset synchronously where they must be, because ASAP7 scan
flops have no reset pin. ``in_ready`` and the AXI ready outputs are ANDed with
their domain's synchronized reset, so that no transfer is taken on the edge
where the domain resets.

After the core reset an init engine sends 256 init slots down the pipeline,
one a cycle, which write zero with good parity to every SRAM row. ``in_ready``
stays low until the last one has been sent.

Clock gates (``vlt_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with SE on
``scan_en``) gate each pipeline stage's registers by the stage valid, each
flop-table entry by its write, the membership parity flops in groups of 32
rows, the core command and result registers and the staging buffer. Every
gate's enable is ORed with its domain's synchronized reset, so that the reset
reaches the flops behind it.

Test
----

The block has full scan in 16 chains shifted at 100 MHz. Chains 0 to 14 hold
the ``core_clk`` flops in balanced lengths and chain 15 the ``csr_clk`` flops,
so no chain changes clock. The six reset synchronizer flops and the spare
flops (see Spare cells) stay out of the chains. Scan flops (``SDFHx*``, which have only a QN output) are swapped in by
our own script after synthesis, before placement, and stitched by location
after global placement. With 7,639 scan flops the ``core_clk`` chains hold
491 or 492 flops each and chain 15 holds 271. The hold on each chain's scan
inputs is repaired by the flow together with the functional paths, because
the scan flops' SI arcs are timed with ``scan_en`` held at 0 too.

Floorplan
---------

The macros take 12,079 um2: six 256x64 banks of 16.72 x 42.0 um, four 256x128
banks of 16.72 x 84.0 um and eight 128x64 register files of 8.36 x 33.6 um.
Trial synthesis at 32 EtherType entries gave 4,953 um2 of cells, so at the
required 56% starting utilization of cells and macros the core is

.. math::

   A = (4{,}953 + 12{,}079) / 0.56 \approx 30{,}400\ \mu m^2,
   \quad H = \sqrt{A / 1.6} \approx 138\ \mu m,
   \quad W = 1.6\,H \approx 221\ \mu m .

Rounded to whole rows and sites this is a die of 221.238 x 138.240 um with a
core of 221.238 x 137.700 um (55.9% utilization before scan and taps). The
outline is fixed at RTL freeze.

All macro pins lie on the west edge, on M4. The macros therefore sit in pairs
with the west member mirrored (MY) and the east member unmirrored (R0), so that
both pin edges face an 8 um channel between them. Neighbouring pairs abut
their pinless edges with about 1 um between them.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - From x (um)
     - Height (um)
   * - north
     - translation X0 X1, X2 X3, then MAC M0 M1
     - 20.0 to 146.5
     - 42.0
   * - south, west
     - counters C0 C1, C2 C3, C4 C5, C6 C7
     - 20.0 to 122.0
     - 33.6
   * - south, east
     - membership B0 B1, B2 B3, flush with the east edge
     - 137.1 to 221.1
     - 84.0

- The west 20 um are kept free of macros for the input registers and the hash
  front end, which drive all six lookup banks.
- The central band is about 59 um high between the counters and the north
  row, and 52 um high above the membership banks. The descriptor crosses from
  west to east through it. Where the membership banks start under the MAC
  banks the band narrows to a 9 x 9 um passage, and wires also cross the
  banks on M5 to M7.
- Soft placement blockages cover the channels, so the placer keeps them for
  the macro pin wiring, and every macro has a 1 um halo.
- Pins are placed by interface: the descriptor inputs on the west edge within
  the band, the outputs on the east edge above the membership banks, the AXI
  port with ``csr_clk`` and ``csr_rst_n`` on the north edge above the
  membership banks, and ``core_clk``, ``core_rst_n`` and the scan pins on the
  south edge between the counters and the membership banks.

Clock tree
----------

Each clock gets its own LVT tree. The two trees must arrive together at the
registers, because the transfers between the domains are timed as
synchronous. The fakeram views ask 50 ps of hold on every input, which would
cost several hold buffers on each of some 2,100 macro inputs. The macros'
clock pins are therefore taken off the flop tree and clocked about 60 ps ahead
of the flops. The flight stages S3 and S6 and the counter write absorb that
skew, and the read paths gain the same.

The branches were padded against the placement estimate of the register
tree, which the extracted tree undercuts (207 ps of insertion at SS against
358 ps estimated, run full-e32a). Extracted, the macros lead the flop mean by
5 to 52 ps at SS and 5 to 32 ps at FF, and X0 and X1 by only 5.3 ps. The
macro inputs still met hold at every corner in sign-off, with no hold buffer
on a macro input before repair, so the lead is a margin rather than a need:
the plan's purpose holds at the smaller lead, and its figure of about 60 ps
is not reached. In run full-p1 the extracted lead was 19.6 to 48.9 ps at SS
(12 to 31 ps at FF), and X0 and X1 had the least. Sign-off then found 7
address inputs of X1 short of hold by up to 4.5 ps at FF, so at this lead
the macro inputs do need the post-route hold repair.

After the tree, each scan chain is stitched again so that its flops are
grouped by the clock buffer that drives them. A chain then changes leaf
about 1,460 times in all instead of about 5,630, and the hold buffers that
the shift paths needed fall with it (run grid-g1). The leaves of a chain
follow the order of their first member. ``SCAN_BY_LATENCY=1`` takes them
latest first at FF instead, as the skew-balanced tree below does, so that a
link between leaves runs from a later clock to an earlier one and its hold
check gains the difference. On release 1.0's placed database and tree that
took the hold buffers of the final database from 1,841 to 1,431, but its
whole run (release-1.2-c1) failed sign-off, so it is not the default.

Measure
~~~~~~~

We quote a register's clock latency as sign-off times it:

- the arrival at the clock pin on the edge that launches the register, less
  the time of the source edge
- the midpoint of the early and the late arrival, so that the 5% early and
  late derates cancel
- from the clock port, so that the port's stage (the SDC drives every input,
  ``core_clk`` and ``csr_clk`` too, with a BUFx2) is counted
- on the extracted routed database, with each corner's SPEF read in a timer
  session of that corner alone.

Only registers are counted. The clock gates, whose outputs carry the clock
on, and the macros are left out, and the macros' lead is given on its own
below. Skew is the spread of these latencies over one clock's registers, and
insertion is their mean. ``scripts/clock_report.tcl`` reports them.

The clock report of release 1.0 extracted the database but never read the
SPEF back, because the timer keeps parasitics only from ``read_spef``. It
therefore timed the tree without wires and gave 218.3 ps (``core_clk``) and
329.8 ps (``csr_clk``) of insertion at SS. Read the way above, release 1.0
gives 365.9 ps and 376.4 ps, as sign-off does, with 98.4 ps of ``core_clk``
skew at SS and 69.7 ps at FF.

Skew-balanced tree
~~~~~~~~~~~~~~~~~~

A second tree, built by ``flow/vlt/clock_skew.tcl`` (``make CLOCK_SCRIPT=flow/vlt/clock_skew.tcl``),
was designed for skew. It was taken through one whole run (release-1.1-r1)
and is not the default, because that run missed sign-off's clock slew limit
and gave back less setup margin than release 1.0 (see that run's record).
Both trees are built the same way.

- A BUFx24 stands at each clock pin. The BUFx2 that the SDC puts on the port
  then drives one short net, and the tree's root no longer hangs on it. This
  took the port stage from 66 to 90 ps at SS down to about 50 ps.
- The tree builder clusters the registers into leaves of at most 12 within
  40 um and the 113 clock gates into clusters of 8 within 50 um. Every level
  is a BUFx12 and the root a BUFx24. The clock wires are estimated on M5, the
  layer that the tree is routed on, not at the platform's default.
- A clock gate that drives buffers is an ICGx4, since a gated subtree hangs
  on its output.
- The builder's own delay buffers are taken out. It places them from its
  wire estimate to balance the gated branches against the free ones, and
  they overshot by 40 to 70 ps.
- The branches are balanced instead from timed arrivals at SS. Working down
  from the root, a branch whose registers all arrive more than 10 ps before
  the clock's latest register gets BUFx12 pads at its input, as many as keep
  its latest register at or before that time, and a branch is split further
  only where some register is still early. The pads are the tree's own cell,
  so their delay scales between the corners as the rest of the tree does.
- ``csr_clk`` has 801 registers against 7,372, so its tree is shallower.
  BUFx4 delay buffers after its port bring its mean to that of ``core_clk``
  at FF.

The macros' clock pins are taken off the register tree. The fakeram views ask
50 ps of hold on every input, which would cost several hold buffers on each
of some 2,100 macro inputs, so the macros are clocked ahead of the registers.
Each macro has a branch of its own from the ``core_clk`` port buffer, BUFx12
repeaters at most 50 um apart, with pads after its head until it arrives
60 ps before the register mean at FF in the placement estimate. The flight
stages S3 and S6 and the counter write absorb that lead, and the read paths
gain it.

After the tree, each scan chain is stitched again so that its flops are
grouped by leaf, and the leaves of a chain are taken latest first at FF. A
link between two leaves then runs from a later clock to an earlier one, and
its shift hold check gains the difference.

Its figures
^^^^^^^^^^^

The skew that remains comes from three sources:

- the pad step (one BUFx12 pad adds about 30 ps at SS), against the 10 ps
  tolerance, which leaves up to 10 ps between the latest registers of two
  branches
- the spread inside a leaf and between leaves of one buffer, which the
  builder leaves at 10 to 20 ps
- the difference between the placement estimate, on which the pads were
  counted, and the extracted routed tree.

The insertion is the port stage (about 50 ps), the root and the trunk down
to the clock gates, the gate itself, the gated subtree and the leaf, plus the
pads on the early branches. The gated path is about ten stages of some 30 ps
at SS, so the mean insertion stays above 300 ps with this builder.

Extracted, in run release-1.1-r1, the ``core_clk`` skew was 60.8 ps at SS
and 53.1 ps at FF against 31.0 and 24.6 ps at the clock stage, so the
placement estimate on which the pads are counted does not hold once the tree
is routed and the hold buffers are in.

Power
-----

Signals and clocks route on M2 to M7 and M1 holds the cell pins, so M8 and M9
carry only the grid. Nearly all of the current goes to the macros, and the
cells draw little of it, so the two are fed differently.

.. list-table:: Power budget
   :header-rows: 1

   * - Consumer
     - Each
     - Power
   * - six 256x64 macros
     - 5.15 mW
     - 30.9 mW
   * - four 256x128 macros
     - 8.03 mW
     - 32.1 mW
   * - eight 128x64 register files
     - 7.97 mW
     - 63.8 mW
   * - standard cells, estimate
     -
     - 40 mW
   * - total, at 0.7 V
     -
     - 167 mW, 238 mA per rail

A macro is budgeted at the most that sign-off can count for it. Sign-off takes
each macro's own Liberty power on the workload and adds the specification's
figure for the macro (1.15 mW, 3.15 mW and 0.15 mW). Each clock pin of these
views takes 1.345 pJ on each edge, 2.69 pJ a cycle, which is 2.85 mW at
943 ps, and every macro leaks 0.129 mW. Every other input pin takes 0.013 pJ
a transition, which the table counts at one transition a cycle (1.02 mW,
1.90 mW and 1.99 mW for the three kinds). The workload switches the data and
address pins far less often, so sign-off's figure lies below the table's. On the bench workload
sign-off counted 97.3 mW in the macros and 109.7 mW for the block (run
full-p1).
Every macro clock pin is clocked in every cycle, because none sits behind a
clock gate (the floorplan check fails on one that does).

The grid is built by ``flow/vlt/pdn.tcl`` in four parts.

- M9 straps 2.0 um wide, VDD and VSS alternating 1.0 um apart (6 um pitch for
  each net). They run on the bump columns, and 2.0 um is the widest strap that
  the deck allows.
- M8 straps of the same size across them, as dense as the deck allows. V8
  cuts stand 114 nm apart.
- Over each macro, M5 straps 0.12 um wide, VDD and VSS alternating 1 um apart.
  Each joins every M4 supply pin of its net that it crosses and is stacked up
  to every M8 strap of its net. A stack straight from a pin to M8 would get a
  single V5 cut, because the kit's M5 to M6 via rules fit only routing widths,
  and its M5 and M7 pads would run the whole width of the macro, wider than
  the deck allows.
- Rail columns on M5, 0.12 um wide, stacked down to every rail of their net
  and up to every M8 strap of their net. They are placed from the row
  segments that the macros and their halos leave, narrowest first, with a
  column of each net within about 2.2 um of both ends of every segment, and
  more where a gap would leave a rail point more than 3.5 um from a column of
  its net (92 columns in all). The 6 um channels between the macros of a pair
  get four columns. The south gap under the ``core_clk`` pin, where the macro
  clock root and the heads of the macro clock branches stand, gets eleven,
  about 2.5 um apart for each net. The stack to M8 is held to seven cuts a layer, so that its M6
  pad stays under the deck's 0.64 um.

The floorplan check holds the result to these rules: every rail segment has a
stack of its net within 2.5 um of both ends and no point more than 3.6 um from
one. The three rows between the core edge and the south macros' halos are
removed, since no column reaches them under the macros.

The drop limit is 3% of 0.7 V, 21 mV per rail. The chip feeds the grid from
bumps at a 50 um pitch for each rail, so the analysis takes each bump as a set
of points on the M9 straps under its 16 um pad. The floorplan analysis
(``make ir``) loads each macro with the figure above and spreads the cells'
40 mW evenly over the rows. Once the cells are placed, ``make ir-placed`` puts
their current where they are. A copy of the block placed beside another sees
the bumps at another phase, 21.238 um off the 50 um pitch, and ``make
ir-shifted`` repeats the floorplan analysis with the bumps moved so. The
integration note asks that every copy's origin lie on the bump grid.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``core_clk`` period
     - 943 ps, less 28 ps of setup uncertainty
   * - Descriptor inputs
     - 380 ps outside, so 535 ps to the S1 register less its setup
   * - Descriptor outputs and ``in_ready``
     - 425 ps outside, so 490 ps from the clock edge inside
   * - AXI4-Lite, both ways
     - 940 ps outside of 1,886 ps, so 918 ps inside
   * - Macro read
     - 218 ps clock to output in the typical view, 240 ps with the 10% derate
   * - Macro input setup and hold
     - 50 ps each
   * - Counter add and forwarding mux
     - one cycle from registered operands

The throughput need is 0.89 G descriptors/s (six 100GbE ports at minimum
frame size). One descriptor per cycle gives 1.0604 G/s, which leaves about
16% of the cycles for software slots. The 28-bit packet counter wraps after
about 0.25 s of hits on one entry at full rate, and the 35-bit byte counter
after about 0.46 s at the pipeline's 600 Gb/s, so software reads the counters
more often than that.

Implementation
--------------

- Flops and the clock tree are LVT. SLVT is used only where repair needs it,
  up to 32% of cells.
- The first sign-off aims at 30 ps of setup slack at SS, so that the 10% wire
  capacitance of the kit update can be taken by sizing within the ECO's 8%
  change budget.
- The flow is our own Tcl on OpenROAD and Yosys, driven by make, with a
  database saved after each stage.
- Scan replacement and stitching are our own odb scripts, because the
  flow's own scan insertion fails on ASAP7.
- The block is one flat level with no hardened partition, so sign-off times
  the whole layout at once and no timing view of a lower level is written.
  The comparison of a partition's own timing against flat timing across the
  hierarchy does not apply.
- The kit's FF file of the RVT SIMPLE cells named for release 211120 is a
  link to release 250407, which both the flow and sign-off read. Its XOR2
  arcs are grouped unlike those of the SS file, so OpenROAD warns (STA-1111)
  when both corners are loaded in one session. Sign-off times one corner at
  a time and is not affected.

Spare cells
-----------

Spare gates and flops are spread over the standard-cell area, so that a late
logic change can be made in metal alone on a block whose base layers are
taped out. They are placed after global placement and before the clock tree
by flow/vlt/spares.tcl, and every register of the block must lie within
20 um (Manhattan) of a spare group.

The group
~~~~~~~~~

The changes we expect are small additions to the control of a pipeline
stage: a new condition on a drop, select or enable flag (a comparison of a
field against a constant, which is a tree of NAND and NOR gates), a changed
multiplexer select, a parity or compare term, a flag delayed by one more
cycle, and the repair of a long rerouted net. Each group therefore holds:

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Count
     - Area (um2)
     - Serves
   * - ``INVx2``
     - 2
     - 0.117
     - polarity of any term, select of the multiplexer
   * - ``NAND2x1``
     - 3
     - 0.262
     - AND and OR trees, compare against a constant
   * - ``NOR2x1``
     - 3
     - 0.262
     - AND and OR trees, compare against a constant
   * - ``NAND3x1``
     - 1
     - 0.160
     - wider tree levels
   * - ``NOR3x1``
     - 1
     - 0.160
     - wider tree levels
   * - ``AOI21x1``
     - 1
     - 0.117
     - a gated term merged into an existing flag
   * - ``OAI21x1``
     - 1
     - 0.117
     - the same, with the opposite polarity
   * - ``XOR2x1``
     - 1
     - 0.175
     - parity and equality terms
   * - ``AO22x1``
     - 1
     - 0.131
     - a 2-input multiplexer with ``INVx2`` on its select (the kit has no
       multiplexer cell)
   * - ``BUFx8``
     - 1
     - 0.175
     - repair of a long net that a change lengthens
   * - ``DFFHQNx1``
     - 2
     - 0.583
     - one more pipeline stage of a flag
   * - ``TIELOx1``
     - 1
     - 0.044
     - holds every input of the group low

A group holds 18 cells and 2.302 um2. Every cell is LVT, so that none is
banned by the kit update (SLVT sequential cells and the 333 families) and
the SLVT share is not touched. The flops are plain ``DFFHQNx1`` cells, the
flavour that the design's own flops take, with their data inputs tied low.

Pitch and count
~~~~~~~~~~~~~~~

The groups stand on a staggered lattice: points 30 um apart in a row, rows
15 um apart, every other row shifted by 15 um. Every point of the core is
then within 15 um (Manhattan) of a lattice point. A point that falls on a
macro or its halo moves to the nearest place with 2.6 um of four free rows,
which fits the narrowest channel, and a point with no register within 15 um
is left out. A register that is still further than 15 um from every group
gets a group beside it. The 5 um between this reach and the 20 um limit
covers legalization and the moves of later repair.

In attempt t14 (release 1.1's global placement, spares added at detailed
placement) this gave 57 groups, 46 on the lattice and 11 beside registers:
1,026 cells, 114 of them flops, and 131.3 um2, 2.27% of the 5,786 um2 of
standard cells at placement. The largest distance from a register to the
centre of its nearest group was 15.17 um. Release 1.2's run (run
release-1.2, the same placement) ends with the same 57 groups at 2.10% of
the final 6,240.8 um2 of standard cells, and the largest distance is
15.34 um, at the clock gate of port table entry 21 (make reports, spares.rpt).

Keeping the spares
~~~~~~~~~~~~~~~~~~

- Each group's inputs hang on a net of its own, driven by its ``TIELOx1``,
  and its outputs are open.
- The spare flops' clock pins are tied too until the tree is built. The
  clock stage then hangs each of them on the ``core_clk`` leaf net whose
  buffer is nearest, because sign-off fails a register that no clock
  reaches (the early sign-off of attempt t14 found 114 of them). The tree
  builder never balances them, their tied data inputs start no timing
  path, and each leaf gains at most a few pin loads. The nearest net can be
  a trunk net whose sinks are leaf buffers, so the repair stage moves a
  spare flop whose clock slew at SS is over 54 ps to the nearest leaf of
  the register tree whose buffer is at most half as far away
  (flow/lib/spare_clocks.tcl). A change that needs a flop on another leaf
  moves its clock pin there in metal.
- Every spare cell and every tie net is dont_touch, so that no repair
  resizes, buffers or removes them. The clock and repair stages lift it on
  a flop, and the clock stage on its tie net, only while they move the
  clock pin.
- The spares are legalized with the logic and then locked. The legalization
  of the clock, repair and ECO stages locks every cell it may not move and
  places again only those, so the spares stay locked.
- The spare flops are on no scan chain.
- ``make check-spares`` compares a database with the list that placement
  writes (build/vlt/spares.txt): each spare's cell, place, orientation and
  lock, its ties and open outputs, dont_touch, banned types, the area share
  and the largest distance from a register. ``make signoff`` runs it on the
  final database of ``vlt`` and, against the same list, of ``vlt_eco``. CI
  runs it on the placed database, with two cases on which it must fail (a
  spare moved by one site, and a register left with no group within
  30 um).

Taking a spare
~~~~~~~~~~~~~~

A metal-only change takes the spares nearest to the logic it changes. For
each spare used, the change:

- disconnects the inputs it uses from the group's tie net and connects them
  to the new signals,
- connects the output to a new net, and
- for a flop, moves ``CLK`` to the leaf of the clock tree that clocks the
  registers of the stage it joins, where that is not its own leaf.

The cells do not move, so the base layers and the cells' own M1 stay as they
are. A rewired pin is reached by a new via on V1 and wiring on M2 and above,
and the tie net loses the wires to the pins it no longer holds. The masks
that a change touches are therefore V1 and M2 up to the highest layer that
its rerouted nets use. The router's top layer for the changed nets bounds
that set, so a change whose spares are close to its logic can be held to
V1, M2, V2 and M3.

Kit update
----------

The late kit release is applied by ``make kit-eco``. It runs flow/kit/update.py on the installed ASAP7 platform and writes an updated copy under build/kit-eco. The installed kit is never written. The copy holds the 45 standard-cell Liberty files that the flow reads, the macro views, the LEF files, setRC.tcl and the extraction rules. The ECO flow and its sign-off configuration read the copy in place of the kit.

The banned cells are found by reading the Liberty files. A cell is banned when it is in an SLVT library and contains an ff, latch or clock-gating group, or when it is an AO333, OA333, AOI333 or OAI333 cell of any Vt. The query finds 51 cells in each corner:

- 17 SLVT flip-flops, the eight scan flops among them
- 6 SLVT latches
- 10 SLVT clock gates
- 18 AO333, OA333, AOI333 and OAI333 cells, six in each Vt

They are removed from the copy's Liberty and listed in build/kit-eco/banned.txt. The ECO reads them as its don't-use list from build/kit-eco/dont_use.txt.

The unit wire capacitance of M1 to M7 is raised by exactly 10%. The change is made in the extraction rules (the coupling and fringe values of every capacitance table of M1 to M7) and in the layer RC that the flow sets (setRC.tcl, whose averaged signal and clock values derive from these layers). The technology LEF states no capacitance and is unchanged. Resistance, vias, M8 and M9 are also unchanged. ``make check-kit-eco`` compares the copy with the installed kit and fails on any other difference. ``make test-check-kit-eco`` shows it failing on a copy with one raised M3 resistance and on a copy that keeps one banned SLVT flop.

We measured the effect on the routed database of run full-e32a with ``make kit-eco-rc`` (scripts/kit_rc_ratio.tcl, OpenRCX, two threads):

======================================================================  =========  =============  =======
Extracted wire capacitance                                              Kit rules  Updated rules  Ratio
======================================================================  =========  =============  =======
Clock net clknet_1_1_0_u_ingress.g_gate[2].u_gate.gated_clk (M1 to M7)  45.333 fF  49.866 fF      1.10000
All 43,234 signal nets                                                  69,775 fF  76,756 fF      1.10005
======================================================================  =========  =============  =======

Twenty-nine nets move by more than 10.1%, up to 17.4%. The extractor grounds couplings under 0.1 fF, and a few of them pass that threshold once scaled.

Kit-update ECO
--------------

The kit update is taken by ECO on the signed-off database. The ECO reads the
updated kit copy (its Liberty without the banned cells, its layer RC and its
extraction rules), and never changes the frozen design's RTL or scripts.
Outline, ports, pins and the 18 macros stay as signed off.

Every banned instance is replaced by cells of the same function:

- An SLVT flop, latch or clock gate takes its LVT twin of the same drive. The
  twins have the same pins and outline, so the cell keeps its place and its
  wires.
- An AO333, OA333, AOI333 or OAI333 gate of any Vt becomes its 331 twin of the
  same Vt, which keeps the instance name, the A and B inputs and the output.
  A new AND3x1 (AO, AOI) or OR3x1 (OA, OAI) of the same Vt forms the C term
  and drives the 331's single C input.

The ECO then repairs setup, hold, slew, capacitance and fanout in the
functional and the shift mode at SS and FF, on parasitics extracted with the
updated rules, and routes the changed nets incrementally. Only new and
resized cells may move.

Every net that keeps its wire is held while the changed nets are routed, and
the router keeps no corner spacing against a held wire or its patches. Each
repair stage therefore checks windows around the nets it routed with the
router's own check and routes the nets of each marker again, for at most 20
held rounds (scripts/repair.mk). A last stage, left markers (7_4_left,
scripts/eco.mk), then checks windows around every net that any stage or
held round of the ECO routed. Where the nets meet others, it routes again,
alone and with every other net held, one net of each marker: the one with
the fewest pins that it has not yet tried (flow/eco/left_route.tcl). It
runs for at most six rounds. Where its first check passes, the shift
stage's database goes on unchanged. Markers left after the last round are
reported, and sign-off's routing and DRC checks judge them.

We count a standard-cell instance as changed when it is added, removed,
resized (given another master, Vt swaps and the 331 twins included) or moved,
as sign-off's frozen check counts them. The denominator is the number of
standard cells placed in the signed-off database. Fill, decap and tap cells
and the macros are counted in neither. The change must stay under 8%::

   100 (added + removed + resized + moved) / (placed - added + removed) < 8

where *placed* is the final database's count of placed standard cells, so
that *placed - added + removed* is the signed-off count. A resized cell that
also moves may count twice, which errs on the safe side. Rerouted nets are
not counted. After the ECO, no instance of a banned cell may remain, and each
macro keeps its master, place and orientation. Our own check (``make
check-eco``) tests both. Sign-off's goal in the ECO's configuration bounds the
same figure at 8 inclusive, so a result of exactly 8% would pass there and
miss this rule.

Metal-only ECO
--------------

Release 1.3 took the reserved VID rule (the interface note, Drop) into the
block as a metal-only change, level ``vlt_meco``. From release 1.4 the rule
is in the RTL that the flow builds, so ``vlt`` and ``vlt_eco`` carry it in
their base layers and no metal-only level follows them. This section
describes release 1.3's change, whose scripts (scripts/meco.mk, flow/meco/,
scripts/meco_cones.py, signoff/vlt_meco.toml) stay in the tree outside the
build and CI and run at release 1.3's commit. Its start is the final
database of release 1.2's kit-update ECO, and it is judged with the updated
kit, as ``vlt_eco`` is. The base layers stay as they are: no cell is added,
removed, moved or resized, spares included, and only wires, vias and the
pins that the change rewires differ.

The change
~~~~~~~~~~

The resolver computes the drop flag from the stage 4 descriptor, and stage 5
registers it with the rest of the result (``s5_result``) with no reset. The
rule adds one term to that flag::

   reserved = otag_valid & ((otag_tci[11:0] == 0xFFF) | (itag_valid & (itag_tci[11:0] == 0xFFF)))

so the patch is ``new_drop = old_drop | reserved`` at the D pin of the drop
bit's stage 5 register, from 26 bits of the stage 4 descriptor registers.
The scan flops have only a QN output, so the patch reads the inverted bits.
Stages 6 and 7 and the egress carry the flag to ``out_drop`` as before.

Deriving the patch
~~~~~~~~~~~~~~~~~~

- The new RTL is synthesized as the frozen flow does. A script compares its
  netlist with release 1.2's: for every register it takes the set of
  registers and ports in its input cone, and lists the registers whose set
  differs. Register names match between the two netlists, gate names do
  not. The change must show as the drop bit of ``s5_result`` alone, with the
  26 descriptor bits added to its cone, or the script stops.
- The patch function is written from the RTL change, as a small module, and
  mapped by Yosys onto the spare cell types alone.
- Each mapped gate takes the nearest free spare of its type, nearest to the
  pins it connects, in the order of the gates from the register inputs
  forward. The script stops when no spare of a type is left within 40 um.
- The rewiring disconnects each used spare input from its tie net, connects
  it to its patch net, gives each used output a new net, and moves the
  register's D pin from the old drop net to the patch output. The old drop
  net becomes an input of the patch.

Routing
~~~~~~~

Only the nets that the patch changes lose their wires and are routed again:
the new nets, the old drop net, the descriptor bits' nets that gain a
load, and the tie nets that lose pins. Every other net is held as special
wiring, shape for shape, while the router runs (flow/lib/changed_route.tcl,
as in the kit-update ECO). The router does not keep corner spacing against
held wires, so the held rounds of scripts/repair.mk check windows around the
changed nets afterwards. Where the kit-update ECO's rounds route both nets
of a marker again, these route only the changed net, with an obstruction
over every marker found so far on its layer, 0.05 um wider on each side
than the marker against the kit's corner spacing of 0.02 um; the
obstructions are removed before the database is written. No other net's
wire changes.

The changed nets are routed on the flow's layers, M2 to M7. Held to M2 to
M4, the router stopped on the old guides of the nets that gain a load
(DRT-0155, a guide on M5). The masks that a change touches are therefore
measured, not assumed: scripts/meco_layers.py compares the start and final
GDS layer by layer, and the frozen check of sign-off keeps the base layers.
The bound is the router's layer range, V1 to V6 and M2 to M7 (with M1 where
the rewired pins' vias land), with M8, M9 and their vias untouched, which
the frozen check of sign-off holds (``layers``). Trial m2 changed all
thirteen masks from M1 to M7 (runs/meco-m2.rst); a tighter bound would need
the changed nets' guides made again on fewer layers.

Timing
~~~~~~

The new path runs from the stage 4 descriptor registers through about six
spare gates to the stage 5 register, a full cycle with no other logic.
Setup and hold are timed in both modes at SS, TT and FF on parasitics
extracted with the updated rules. A miss would be repaired with spare
buffers and wiring alone, never by a new or resized cell.

Sign-off
~~~~~~~~

At release 1.3's commit, ``make meco`` builds release 1.2 from its commit in
a folder of its own (build/base), with that commit's own Makefile, through
its kit-update ECO, then makes the patch and routes it under
build/vlt_meco, and signs off signoff/vlt_meco.toml. That configuration includes the same locked limits,
names the new RTL's synthesis as ``files.synth`` for the equivalence check,
and freezes ``base_layers``, ``outline``, ``ports``, ``pins`` and
``pin_order`` against the start database. Sign-off's equivalence and RTL
checks, the gate-level runs of the new bench and timing in both modes at SS,
TT and FF prove the change.
