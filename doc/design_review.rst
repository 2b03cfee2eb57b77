Design review
=============

The plan was reviewed by reading, before any design work, against the
requirements alone. Each finding below has its failing case, the fix that went
into the plan or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs (``test=counters`` and so on), and every one
of them runs in CI. Findings R1 to R13 come from the first review of the plan,
V1 to V6 from a second reading of the plan, C1 onwards from the review of
the changes that V1 to V6 made, and G1 onwards from the review of the power
grid that replaced the first one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits on one entry in cycles 0 and 2: the second reads the row before
       the first has written it and adds to a stale word, so a packet is lost.
       A hit three cycles behind reads on the edge of the write.
     - serious
     - Keep the results and indices of the last three updates, compare in C2,
       the most recent match selects the operand in C3. The register file
       model returns the old word on a same-edge read and write.
     - ``test=counters`` (hits 1, 2, 3 and 4 cycles apart and in every cycle)
   * - R2
     - A clear in slot *k* and a hit in slot *k* + 1: the hit forwards the old
       count and writes it back plus one, undoing the clear.
     - serious
     - A clear returns the forwarded value and its result, zero, is written
       and forwarded like any other.
     - ``test=counters`` (hits 1, 2 and 3 cycles behind and ahead of a clear)
   * - R3
     - Port 3 has PVID 1 and a frame tagged VID 100 misses translation. It was
       given a protocol, MAC or default VID and switched in the wrong VLAN.
     - serious
     - A tagged frame that misses keeps its own VID and PCP. Protocol, MAC and
       port default apply only to untagged and priority-tagged frames.
     - ``test=resolve``
   * - R4
     - A valid EtherType entry and a core reset alone: the entry's clock gate
       opens only on a write, so the reset never reaches it and the stale entry
       still matches.
     - serious
     - Every clock gate enable is ORed with its domain's synchronized reset.
     - ``test=core_reset``
   * - R5
     - ``csr_rst_n`` falls just after an edge with ``axi_awvalid`` and
       ``axi_awready`` high. The handshake completes on the edge where the
       slave resets, and the write and its response are lost. ``in_ready``
       does the same under the core reset.
     - serious
     - ``in_ready`` and the AXI ready outputs are ANDed with their domain's
       synchronized reset.
     - ``test=core_reset``, ``test=csr_reset``
   * - R6
     - A command waiting in the core is cleared by the core reset and its
       response never comes; or a csr reset clears the slave while the core
       holds a command, and the old command's completion is taken for a new
       one.
     - serious
     - A command overtaken by the core reset ends with SLVERR. One that a csr
       reset orphans completes silently, and the slave accepts nothing while
       one is in flight.
     - ``test=core_reset``, ``test=csr_reset``
   * - R7
     - Macro pins are all on the west edge. With the west member of a pair in
       R0 and the east member mirrored, both pin edges faced the 1 um gaps and
       none faced the channel.
     - serious
     - West member MY, east member R0.
     - floorplan check in CI (``make check-floorplan``), which compares each
       macro's pin edge with its channel
   * - R8
     - 112 mW over about 230 x 144 um drops about 5.7% with one feed point per
       bump, against a 3% limit.
     - serious
     - Feed each bump as points over its pad and size the grid by an
       analysis at the floorplan stage. The grid now feeds the macros by M5
       straps over them with multi-cut stacks from M8, and the rails by
       sparse columns (review G1 to G5).
     - IR analysis at the floorplan stage (``make ir``) and on the placed
       block (``make ir-placed``), and sign-off ``ir``
   * - R9
     - The macro views ask 50 ps of hold on every input: about five hold
       buffers for each of some 2,100 macro inputs at the fast corner.
     - serious
     - Write masks tied high. The macros are clocked about 60 ps ahead of the
       flops, which the flight stages absorb.
     - hold at the fast corner after the clock tree, with the hold buffer
       count (run full-e32a: no macro input among the 1,625 endpoints with
       negative hold slack before repair, with the macros 15 to 63 ps ahead
       at FF; 4,141 hold buffers at the tree and 192 more after global
       routing)
   * - R10
     - No driver was given for the clocks and resets, and shift mode gave the
       functional ports no budget.
     - minor
     - Catch-all port entries with driver and load in both modes, and 3.0 ns
       budgets for every port in shift mode.
     - sign-off ``sdc`` in the early run in CI
   * - R11
     - 1/0.943 ns is 1.0604 G/s against 1.06, so a window that counts fill
       cycles or forced software slots reads below the goal.
     - minor
     - The bench measures over at least 10,000 cycles with a descriptor
       offered every cycle and no software traffic.
     - ``test=workload`` (``FIGURE rate_gdps``)
   * - R12
     - Software rewrites an entry from key K1 to K2 and then clears its
       counter, so K2 frames in between are counted and wiped.
     - minor
     - A translation write clears its counter in the same slot.
     - ``test=counters``
   * - R13
     - The locked cell count (96,000) reads as twice the planned 48,000.
     - none
     - No change. The count is an estimate until trial synthesis, and the
       locked figure is a ceiling. ``ETYPE_ENTRIES`` is set from the trial
       synthesis count.
     - trial synthesis record in runs/

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The synchronized reset fell with the pin and fed synchronous resets as
       data. ``csr_rst_n`` falls just before an edge while the slave holds a
       write to translation index 0x155. The index flops reset on that edge
       and the request flop on the next, so the core writes entry 0.
     - serious
     - Both edges of each reset are synchronized through two flops in their
       own domain, and every flop, gate enable and ready AND uses only that
       output.
     - ``test=csr_reset`` (reset during a held write, then every entry read
       back); sign-off ``crossings``
   * - V2
     - A csr reset clears the slave while the core holds command A. The slave
       accepts command B, which inherits A's silent completion or is ignored,
       and the master hangs. A's data in the staging buffer is cleared.
     - serious
     - The core's ``BUSY`` flag is not cleared by the csr reset, the slave holds
       its ready outputs low until it falls, and the core copies the write
       data with the command.
     - ``test=csr_reset``
   * - V3
     - Two ways hold the same key while software moves an entry. An AND-OR hit
       select ORs their counter indices and counts an unrelated entry, or ORs
       two new VIDs.
     - serious
     - The lowest-numbered hitting way wins in the translation and MAC tables,
       and only its counter counts.
     - ``test=resolve``
   * - V4
     - A counter word with a flipped bit is read, incremented and written back
       with fresh parity, so the error vanishes.
     - serious
     - Parity is checked in C3, an error flag travels with the result and its
       forwarded copies, and the word is written back with bad parity.
     - ``test=parity``
   * - V5
     - "Treated as a miss" leaves open whether one bad way misses the whole
       lookup, whether a bad membership row drops or passes, and what a bad
       port default does.
     - serious
     - Only the failing way or classifier entry is ignored. A bad port
       default drops the frame, and a bad membership row drops it when the
       port filters. Any failing row read for a descriptor sets
       ``out_parity_error``.
     - ``test=parity``
   * - V6
     - Software reads a counter, 40 more hits arrive, then a translation write
       clears the counter, and those hits are lost.
     - minor
     - A translation write returns the counter's value before the write, as a
       clear does.
     - ``test=counters``

Review of the changes
---------------------

The changes V1 to V6 made to the plan were reviewed in the same way, by reading
them against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The core takes a translation write and raises ``BUSY``; the slave sees
       it and waits for ``BUSY`` to fall. A core reset then clears ``BUSY``
       before the write reaches S3, and the slave returns OKAY for a write
       that never happened.
     - serious
     - The slave checks the core's ``READY`` in every wait, and not-ready wins
       over a fallen ``BUSY``: the command ends with SLVERR.
     - ``test=core_reset`` (core reset at each point of a command's life)
   * - C2
     - The slave samples the core state on ``csr_clk`` edges, so its ready
       outputs stayed high for one csr cycle after the core logic had entered
       reset, and a transfer was accepted then.
     - serious
     - The core synchronizer has four flops. The slave samples its second
       flop, two edges before the core logic enters reset.
     - ``test=core_reset`` (a transfer offered as the core reset begins)
   * - C3
     - The ``PARITY_COUNT`` clear is a level held for one csr cycle, so the
       core cleared on two edges and lost an error counted between them.
     - minor
     - The core acts on the first edge of the level only.
     - ``test=parity`` (clear after counted errors); a clear and a count on
       the same edge cannot be told apart at the ports and is not tested
   * - C4
     - A counter write with ``INVERT`` forwarded a clean error flag, so a hit
       one cycle behind it saw good parity and wrote it back, erasing the
       planted error, while a hit four cycles behind saw it.
     - minor
     - The forwarded error flag of a counter write is its ``INVERT`` bit.
     - ``test=parity`` (hits 1 to 4 cycles behind such a write)
   * - C5
     - The reset edge numbers in the interface note were off by one, and a
       synchronizer of plain flops needs the clock to run during the reset.
     - minor
     - Edge numbers corrected. The interface note requires each reset to be
       held across at least four edges of its running clock.
     - ``test=core_reset``, ``test=csr_reset``
   * - C6
     - With a synchronously asserted reset, ``axi_bvalid`` and ``axi_rvalid``
       stay high for up to two csr edges after ``csr_rst_n`` falls.
     - minor
     - No change. Synchronous assertion is the fix for V1, and the AXI master
       is reset with the same pin. The window is stated in the interface note.
     - ``test=csr_reset``

Faults found after release 1.2
------------------------------

These were not found by a review. The first was reported in the project's
issues, the second by a miter of a mutant that survived the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A ``COMMAND`` accepted before a core reset and held behind a response
       that the master has not taken is served after the initialization as
       a fresh command and answers OKAY.
     - serious
     - The slave marks a complete write held while the core is in reset or
       initialization, and answers the marked ``COMMAND`` with SLVERR when it
       is served, without a request to the core.
     - ``test=core_reset`` (held commands, taken after ``STATUS.READY``, in
       the reset, in the initialization and on core edges 3 and 4 after the
       fall); ``make formal`` (the overtaken miter)
   * - D2
     - A held ``COMMAND`` whose response in front is taken on core edge 1 or 2
       after ``core_rst_n`` falls is served after the synchronizer's second
       flop holds the reset, yet is handed to the core and answered SLVERR one
       csr edge after its serving edge. Its effect is erased by the
       initialization.
     - minor
     - The interface note's AXI4-Lite bullets state this behaviour.
     - ``test=core_reset`` prints the response edge of these takes and does
       not judge it

Review of the grid change
-------------------------

The first grid dropped a via stack from M2 to M9 onto every rail under every
M9 strap. The detailed router did not converge under those stacks, and their
V8 arrays broke the deck (run full-e32a). The grid that replaced it (the
specification's Power section) was reviewed as the plan was, by a reviewer
given only the requirements and the change, with the floorplan database,
the grid analysis and the kit's DRC deck to show each failing case. Five
15 x 15 um clips of the new grid, at channels, a pair gap, a macro edge and
the north pin edge, showed only the rule classes that stock blocks also
break.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A rail point may lie 6.8 um from a stack of its net, about 94 ohm
       through the 18 nm M1 and M2 rails. A 0.2 mW point load there (one
       BUFx12 driving 0.37 pF at 1.06 GHz) drops 30.4 mV (4.35%), and the
       same load in the south gap, 3.7 um from a column, 21.5 mV (3.07%).
     - serious
     - The columns stand 7 um apart, so that no rail point lies more than
       3.6 um from a stack of its net, and the segment under the
       ``core_clk`` pin, where the macro clock root and the heads of the
       macro clock branches stand, gets them about 2.5 um apart. The drop is
       also judged with each cell's own Liberty power on the database with
       the clock tree (``IR_LIBERTY``), so that the tree's buffers load the
       rails where they stand.
     - own analysis with Liberty power after the tree: 3.22% VSS at a leaf
       clock buffer with 14 um columns (run grid-g1), 2.77% VDD and 2.43% VSS
       at register files with 7 um (run grid-g2); the floorplan check's
       ``rail feed``; sign-off ``ir``
   * - G2
     - The floorplan analysis placed fillers as the cells' load but never
       connected their supply pins, so it applied no cell current while its
       report printed 40 mW.
     - serious
     - ``global_connect`` after the fillers, and the analysis stops when any
       load's supply pin is off its net.
     - ``make test-ir-loads`` in CI (a placed cell with VDD off its net)
   * - G3
     - The block's height (138.24 um) is off the 50 um bump pitch, so a copy
       above another can see two bump rows for each net. With the rows moved
       19.22 um south the drop is 24.1 mV (3.44%) at the budget below.
     - minor
     - The integration note requires each copy's origin to lie on the bump
       grid in both axes. ``make ir-shifted`` shows the margin at the 21.238
       um phase in x.
     - run grid-g1 (both shifted analyses)
   * - G4
     - The power budget left out the macros' input pins, 0.013 pJ a
       transition, up to 1.0 to 2.0 mW for each macro, so sign-off's
       workload power could exceed the table.
     - minor
     - The table and the analysis count every input pin at one transition a
       cycle, an upper bound (126.8 mW of macros in all).
     - floorplan analysis (``make ir``)
   * - G5
     - The text put a column within about 1.6 um of every segment end; 82
       rail segments in the X2 and X3 channel have their first stack 2.18 um
       from the end.
     - minor
     - The text says about 2.2 um. The floorplan check holds the ends to 2.5
       um.
     - ``make check-floorplan`` in CI (``rail feed``)


Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The SDC view of each mode was a copy of the flow's SDC, which sources
       the sign-off command's SDC helper and looks up the port budgets'
       reference pins when read. A chip team's timer has no such file.
     - serious
     - Each mode's SDC view is written out with its figures and reference
       pins from sessions that read the constraints on the routed database.
       A plain ``sta`` session reads each view with the netlist and SPEF
       views and must give the flow's port slacks within 1 ps at SS and FF.
     - ``make views`` on run release-1.1-r1's database: worst difference
       0.49 ps over 655 ports in both modes and corners.
       ``make test-check-views`` fails a view that sources the helper.
   * - H2
     - The release records showed no timing path, so a reader could not
       see what limits setup or hold.
     - minor
     - Each release run record gives the worst setup path at SS and the
       worst hold path at FF in each mode, from sign-off's timer reports,
       and what limits it.
     - runs/release-1.1-r1.rst and runs/release-1.1-r2.rst (Worst paths)
   * - H3
     - Release 1.0's figures came from stages built at four commits, and
       its route time (2 h 10 min) came from a run beside other work. A
       clean ``make signoff`` of 22cd810 took 2 h 25 min in all and 44 min
       to route.
     - minor
     - The README gives the corrected times, and release figures come from
       one ``make signoff`` at one commit from an empty build folder, run
       alone.
     - run release-1.1-r1 (one commit, 2 h 18 min, route 48 min alone);
       run release-1.1-r2 (one commit, 29320d4, route 1 h 45 min alone on
       a slower machine, 4 h 40 min in all, both levels signed off)

Review of the skew-balanced clock tree
--------------------------------------

A reading of the Clock tree section of the skew-balanced tree against the
requirements alone, with cell delays from the kit's LVT Liberty at SS and FF.
The tree is not the default (run release-1.1-r1), so the findings stand open
for its next attempt. Release 1.1's candidate (run release-1.1-r2) keeps
release 1.0's tree, which the review of the plan covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The descriptor outputs have 490 ps from the clock edge at the port,
       and all of the insertion counts against it. At 366 ps mean insertion
       a register 30 ps late has -18 to +7 ps of output setup at SS.
     - serious
     - Open. Give the output registers a latency target.
     - sign-off's port budgets (run release-1.1-r1 passed them)
   * - K2
     - The two trees share no cell below their ports, so the midpoint does
       not cancel the derates on transfers between them. A direct transfer
       fails hold at FF by 8.7 ps less its wire with the means matched.
     - serious
     - Open. Hold repair covers the 3 core-to-csr paths now.
     - hold census, core to csr class (run release-1.1-r1)
   * - K3
     - Input hold at SS can fail by 7.5 to 39 ps less wire delay if the
       input delay is also the minimum.
     - minor
     - Open.
     - sign-off's hold at SS (met in run release-1.1-r1)
   * - K4
     - The macro lead ignores the 16.4 ps derate. A register 35 ps below
       the mean has -16.5 ps of macro hold at FF.
     - minor
     - Open.
     - sign-off's macro hold (met in run release-1.1-r1)
   * - K5
     - The pad count rounds down, so up to one pad step (30 ps at SS), not
       10 ps, can stay between branches.
     - minor
     - Open. The extracted skew was 60.8 ps.
     - run release-1.1-r1
   * - K6
     - The trees are matched at FF with delay buffers that step 28.7 ps at
       SS, and the ECO's 10% wire capacitance moves the means about 10 ps
       apart.
     - minor
     - Open.
     - run release-1.1-r1 (vlt_eco gap 2.4 ps at SS)
   * - K7
     - The port stage is at least 56 ps, not about 50 ps.
     - minor
     - Open.
     - clock report
   * - K8
     - Scan neighbours sorted by latency share only the root, so shift hold
       at FF loses the margin of a placement-ordered chain.
     - minor
     - Latest-first stitching is off by default.
     - hold census, scan link class

Review of the reserved VID change
---------------------------------

A reading of the new Drop rule (the interface note), the Spare cells
section and the plan of the metal-only ECO (the specification) against the
requirements alone, with delays from the kit's LVT Liberty at SS and FF and
the platform's wire RC. The reviewer checked the patch function against the
rule on 10,560 vectors in every tag format, with no mismatch, and found the
reset behaviour, setup on the new path and the spare arithmetic sound. Trial
m2 (runs/meco-m2.rst), on a base that is not release 1.2's, answered most of
them first; trial m3 and release 1.3's run (runs/release-1.3.rst), on
release 1.2's own base, answer them now.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The groups hold no OR2, so the old drop flag passes two more
       inverting stages and up to 40 um of new wire, 60 to 115 ps at SS, on
       a path that the plan does not time.
     - serious
     - The gates are assigned from the register backwards, so the final
       gate takes the spare nearest the register. In trial m2 setup at the
       D pin at SS went from +281.3 to +168.4 ps, and sign-off's slack
       passed in both modes at SS, TT and FF.
     - trial m2 (runs/meco-m2.rst); trial m3 (+280.1 to +160.8 ps) and release 1.3's run (runs/release-1.3.rst)
   * - R2
     - ``make meco`` rebuilds release 1.2 with the installed tools, and the
       frozen check compares with that rebuild, so a base that moved one
       cell would still pass while the new metal no longer fits the base
       layers of the taped-out release.
     - serious
     - ``make meco`` compares every instance of the rebuilt base (cell,
       place, orientation, status, fill included) with the digest
       eco/base_cells.sha256 before the patch, and stops on a difference.
       Trial m2 ran the comparison against a digest of its own start.
     - release 1.3's run: ``make meco`` rebuilt release 1.2 from ad64e80 and its cells matched the committed digest of release 1.2's signed-off ``vlt_eco``
   * - R3
     - The mapping ignores how many cells of each type a group holds. A
       mapping with seven NOR3 needs seven groups, and from a lattice hole
       the fifth group is 45 um away, past the 40 um limit.
     - minor
     - The assignment takes each spare once and stops past 40 um. On a
       placed database of attempt t14 the 19 gates (5 NOR3) found spares.
     - patch assignment on attempt t14; trial m3 and release 1.3's run on release 1.2 (19 gates, 5 NOR3, at most 23.1 um)
   * - R4
     - Reach is Manhattan, but a spare across a 256x128 macro is reached on
       M2 to M4 only around it (115 to 125 um, 21 to 25 fF, over the
       AOI21x1 limit of 23 fF).
     - minor
     - reports/patch_nets.rpt gives each changed net's length and layers
       before and after; the longest in trial m2 was 78.9 um (meco14), and
       sign-off's electrical check passed (13 of 13).
     - trial m2
   * - R5
     - Each of the 26 stage 4 QN nets gains up to 8 fF, which costs every
       existing path from those registers about 40 ps at SS.
     - minor
     - The worst SS setup from the 26 registers went from +69.4 to +51.0 ps
       in trial m2, and sign-off's slack passed.
     - trial m2
   * - R6
     - The claim that only V1 to M4 change is not proved. The frozen check
       names no layers, and rerouted nets lose their old segments on M5 and
       above.
     - serious
     - Measured by scripts/meco_layers.py: trial m2 changed M1 to M7 and V1
       to V6, nothing below M1 and nothing of V7 to M9. The claim of V1 to
       M4 is withdrawn; the bound is the router's range, M2 to M7. Sign-off's
       frozen check keeps ``base_layers`` and now also the layers V7, M8,
       V8 and M9; on trial m2 it passed with 0 changes on each and counted
       52 nets rerouted, the patch's own.
     - trial m2 (``--only frozen``); trial m3 and release 1.3's run (frozen 9 of 9, masks M1 to M7)
   * - R7
     - Spares and tie nets are dont_touch, which stops any rewiring.
     - minor
     - The patch lifts dont_touch on each used spare and its tie net for the
       edit and sets it again.
     - patch assignment on attempt t14
   * - R8
     - The accepted frame types already read the outer tag, so only 13 of
       the 26 bits are new to the drop bit's cone.
     - minor
     - The cone comparison lists the added registers and requires only that
       the drop bit alone changes. It found 13 added bits.
     - scripts/meco_cones.py on the synthesis of the new RTL
   * - R9
     - The new term reads unreset descriptor registers, so the stage 5 drop
       bit can be unknown while idle after reset, where it was a known 0.
     - minor
     - ``out_drop`` is reset and loads only with ``out_valid``, so the
       output stays known. The reset and scan simulations of the patched
       netlist passed, as did sign-off's gate-level runs (24 of 24).
     - trial m2, trial m3 and release 1.3's run (``make meco-sim``, sign-off gatesim 24 of 24)
   * - R10
     - A filler round like the kit-update ECO's would change the fill, which
       the frozen check counts as a base layer.
     - minor
     - The ECO neither removes nor places fill.
     - trials m2 and m3, release 1.3's run (sign-off's frozen, base_layers passed)
   * - R11
     - The spare check's negative cases (30 um, a move of ten sites) would
       pass a check coded at 25 um or with a tolerance of nine sites.
     - minor
     - The moved-spare case moves one site. A second distance case removes
       the one group whose removal leaves the furthest register nearest to
       20 um beyond it (20.12 um on the placed database), so a check coded
       at 20.12 um or more would pass it.
     - ``make test-check-spares`` (CI, ``spare_edge``)
   * - R12
     - Hold at FF from the shallowest input could not be decided: it misses
       when the stage 5 clock comes more than about 60 ps after the stage 4
       clock.
     - minor
     - Hold at the D pin at FF was +47.6 ps after the patch in trial m2
       (+53.1 before), and sign-off's hold passed at every corner. Spare
       inverter pairs and buffers would add delay in metal if it did not.
     - trial m2
