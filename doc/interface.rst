Calambac-VLT interface
======================

This note defines what is seen at the ports and registers of ``vlt``. It is
written to be verified from: the reference model in the testbench follows it
line by line, and every case where two requests meet on one table entry,
register or counter has its outcome given here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.06 GHz (943 ps). Clocks the descriptor pipeline, every table and the
       command executor.
   * - ``csr_clk``
     - in
     - 530 MHz (1,886 ps), divided by two from ``core_clk`` outside the block,
       rising edges aligned. Clocks the AXI4-Lite slave and the staging buffer.
   * - ``core_rst_n``
     - in
     - Active-low reset of the ``core_clk`` domain.
   * - ``csr_rst_n``
     - in
     - Active-low reset of the ``csr_clk`` domain.

Each reset is taken through a synchronizer of plain flops in its own domain,
on both edges, so the reset reaches every flop of a domain on the same clock
edge. The csr synchronizer has two flops: the csr logic takes its reset values
on the third rising edge of ``csr_clk`` after ``csr_rst_n`` falls, and on every
edge up to the second after it rises. The core synchronizer has four flops:
the core logic takes its reset values from the fifth rising edge of
``core_clk`` after ``core_rst_n`` falls until the fourth after it rises. Its
second flop already tells the slave that a core reset has begun, so the slave
closes the AXI port before the core logic enters reset. We call the cycles in
which a domain's logic is held in reset the domain's reset. Each reset must be
held low across at least four rising edges of its own running clock. At
power-up both resets must be asserted, and the csr reset must have begun
before ``core_rst_n`` rises. A core that leaves reset while the slave is still
unknown can take an unknown command from it, and a later csr reset alone does
not clear that. With ``scan_mode`` high the synchronizers are bypassed and the
pins act directly.

The two clocks are synchronous, so every transfer between the domains is timed
by STA and needs no synchronizer. The core side never acts on a ``csr_clk``
signal twice, because every request from the slave is held as a level until the
core side answers it (see Software access).

Ports
-----

All ports are active high unless their name ends in ``_n``. Every input is
sampled on the rising edge of its clock and every output changes only after a
rising edge of its clock.

Descriptor in (west, ``core_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - A descriptor is offered.
   * - ``in_ready``
     - 1 (out)
     - The block accepts the descriptor offered in this cycle.
   * - ``in_port``
     - 5
     - Logical source port, 0 to 31.
   * - ``in_len``
     - 14
     - Frame length in bytes, added to the byte counter of a translation hit.
   * - ``in_otag_valid``
     - 1
     - The frame carries an outer tag.
   * - ``in_otag_tpid``
     - 16
     - Outer tag TPID.
   * - ``in_otag_tci``
     - 16
     - Outer tag TCI: PCP in bits 15:13, DEI in bit 12, VID in bits 11:0.
   * - ``in_itag_valid``
     - 1
     - The frame carries an inner tag behind the outer one.
   * - ``in_itag_tpid``
     - 16
     - Inner tag TPID.
   * - ``in_itag_tci``
     - 16
     - Inner tag TCI, laid out as the outer one.
   * - ``in_ethertype``
     - 16
     - EtherType behind the tags.
   * - ``in_smac``
     - 48
     - Source MAC address.
   * - ``in_meta``
     - 91
     - Metadata, passed through unchanged.

A descriptor is accepted on a rising edge where ``in_valid`` and ``in_ready``
are both high. ``in_ready`` is low in the core reset, during table
initialization, and in single cycles taken for a software command. It is never
lowered for any other reason, so the block accepts one descriptor in every
other cycle.

Descriptor out (east, ``core_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_valid``
     - 1
     - A descriptor is presented. There is no ready: the L2 stage takes it.
   * - ``out_port``, ``out_len``, ``out_ethertype``, ``out_smac``, ``out_meta``
     - 5, 14, 16, 48, 91
     - The input fields, unchanged.
   * - ``out_vid``
     - 12
     - Resolved VID.
   * - ``out_pcp``
     - 3
     - Resolved priority.
   * - ``out_otag_valid``, ``out_otag_tpid``, ``out_otag_tci``
     - 1, 16, 16
     - Outer tag after rewrite.
   * - ``out_itag_valid``, ``out_itag_tpid``, ``out_itag_tci``
     - 1, 16, 16
     - Inner tag after rewrite.
   * - ``out_source``
     - 3
     - Where the VID came from (see Resolution).
   * - ``out_drop``
     - 1
     - The L2 stage must drop the frame.
   * - ``out_parity_error``
     - 1
     - A table read for this descriptor had a parity error.

A descriptor accepted on rising edge *k* is presented on the ``out_`` ports
from rising edge *k* + 7 until rising edge *k* + 8, where the L2 stage samples
it. The latency is exactly 8 cycles for every descriptor, and descriptors leave
in the order they came. In a cycle with ``out_valid`` low the other ``out_``
ports hold no meaning. The reset clears ``out_valid`` and every descriptor in
flight.

AXI4-Lite (north, ``csr_clk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``axi_awvalid``, ``axi_awaddr``
     - 1, 16
     - in
   * - ``axi_awready``
     - 1
     - out
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - 1, 32, 4
     - in
   * - ``axi_wready``
     - 1
     - out
   * - ``axi_bvalid``, ``axi_bresp``
     - 1, 2
     - out
   * - ``axi_bready``
     - 1
     - in
   * - ``axi_arvalid``, ``axi_araddr``
     - 1, 16
     - in
   * - ``axi_arready``
     - 1
     - out
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - 1, 32, 2
     - out
   * - ``axi_rready``
     - 1
     - in

The slave follows AXI4-Lite with these choices:

- The ready outputs come from flops. They never depend on a valid input in the
  same cycle, so a ready can be high before the master offers a transfer.
- The slave holds at most one write address, one write data word and one read
  address at a time, and serves one transaction at a time. It serves a held
  transfer on the first ``csr_clk`` edge after its acceptance on which no
  earlier transfer is open, that is, no command is in progress and no response
  is waiting for the master. A response is still open on the edge on which the
  master takes it. When a complete write (address and data) and a read address
  are both held on that edge, the write is served first.
- The response to a register access, or to a command refused at once, is
  presented from the edge on which the slave serves it. The response to a
  command handed to the core is presented from the first ``csr_clk`` edge
  after ``BUSY`` falls. The slave sees a core reset from the first
  ``csr_clk`` edge after the synchronizer's second flop takes it. A command
  handed to the core and not yet answered is answered SLVERR from that edge.
  A command that the slave serves on that edge, or on the next edge after
  accepting it on that edge, is still handed to the core and answered SLVERR
  from the next ``csr_clk`` edge. One served later is refused at once.
- ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2).
- Address bits 1:0 are ignored. Addresses not in the register map read as zero
  and return SLVERR for reads and writes alike. A write to them changes nothing.
- Every ready output is low in the csr reset, in the core reset, during table
  initialization, and while the core side holds a command (``STATUS.BUSY``).
  The slave therefore accepts nothing while the logic behind it is in reset or
  a command is in flight. A transfer accepted before the core logic enters
  reset is still served, after the reset and initialization if it waits
  behind a response that the master has not taken. A command accepted before
  a core reset and served after the reset has begun ends with SLVERR.
- ``axi_bvalid`` and ``axi_rvalid`` fall on the third ``csr_clk`` edge after
  ``csr_rst_n`` falls, when the csr logic enters reset.

Test (south)
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_mode``
     - 1
     - Test mode. Bypasses the reset synchronizers. Low in functional use.
   * - ``scan_en``
     - 1
     - Scan shift enable. Opens every clock gate and selects the scan input of
       every scan flop.
   * - ``scan_in``
     - 16
     - Scan chain inputs. Chains 0 to 14 are clocked by ``core_clk``, chain 15
       by ``csr_clk``.
   * - ``scan_out``
     - 16
     - Scan chain outputs. Low in the RTL, where the chains are not yet
       stitched.

Classification
--------------

Each descriptor is looked up in the translation table, the MAC VLAN table, the
EtherType classifier and the port defaults. The resolver then picks the VID and
priority, the membership table decides ingress filtering, and the egress unit
rewrites the tags.

Frame format
^^^^^^^^^^^^

The tag format of a descriptor is 0 (untagged) when ``in_otag_valid`` is low,
1 (single) when only ``in_otag_valid`` is high, and 2 (double) when both tag
valid bits are high. ``in_itag_valid`` alone, without an outer tag, is ignored
by the lookups. The frame's outer VID is ``in_otag_tci[11:0]`` when the outer
tag is present and 0 otherwise, and its inner VID is ``in_itag_tci[11:0]`` in
the double format and 0 otherwise.

A frame is tagged when it has an outer tag with a VID other than 0. A frame
with an outer tag of VID 0 is priority-tagged. Untagged and priority-tagged
frames are the ones that protocol, MAC and port default classification apply
to.

Hashes
^^^^^^

The translation key is 31 bits, built as
``{format[1:0], inner_vid[11:0], outer_vid[11:0], in_port[4:0]}`` (so the port
is in key bits 4:0). The MAC key is ``in_smac[47:0]``. Every table index is an
H3 hash: bit *j* of the 8-bit row of way *w* is the XOR of the key bits *i* for
which bit *j* of row constant *Q_w[i]* is set.

.. list-table:: Row constants, key bit 0 first (hexadecimal)
   :header-rows: 1

   * - Way
     - *Q_w[0]* to *Q_w[n-1]*
   * - Translation 0
     - 9c 17 8a f5 19 4b 64 8f 4c 3a 91 5b 9c e5 04 9b 2a 8b 07 bb 4f 3d 2e f8
       fa be 7a 8d cb 42 3b
   * - Translation 1
     - 2c 7d 13 40 20 ba f8 8d e5 3c 3b ee cc 22 07 0b 41 80 12 33 0e aa ef b2
       23 e4 42 c1 09 e5 5f
   * - Translation 2
     - 43 34 53 28 77 ca 04 8e 8e 73 ba 3e c7 73 e1 e4 19 1d 4e d8 1e 2e cb 78
       47 4e 78 07 3b 6f fe
   * - Translation 3
     - 24 87 5b de 66 f4 8a 29 5c 1b 8a e2 2b 5b 92 26 0a b9 dc 2c 3f 34 bb 06
       5d 05 23 ea 77 19 8e
   * - MAC 0
     - 2d a5 c4 81 4f 1d c1 50 71 c6 3e 49 ec 4c b4 e8 79 fb bc 70 a9 90 aa ed
       09 b0 8c b2 9e fa e7 72 60 0c 50 7a 8c e7 74 16 ee 14 7b 9a d7 2b ee 1f
   * - MAC 1
     - b2 98 77 d7 14 39 5c 1d 24 bc be c9 32 61 0a ac 11 95 38 6f 41 57 b0 3f
       b6 c3 7c 70 b3 f1 05 92 6d 01 5b 58 f8 f5 4e 43 4b 23 69 d7 19 3d a3 ef

Each matrix has full rank, so every row of every way can be reached.

Translation table
^^^^^^^^^^^^^^^^^

The translation table has four ways of 256 rows. Software places an entry in
any way *w* at row *H_w(key)*. An entry hits when its stored parity is good,
its valid bit is set and its port, outer VID, inner VID and tag format all
equal the descriptor's. Where several ways hit, the lowest-numbered way wins:
its fields are used and only its counter is updated. A way whose row has bad
parity is ignored, whatever it holds.

MAC VLAN table
^^^^^^^^^^^^^^

The MAC VLAN table has two ways of 256 rows, indexed by the MAC hashes. An
entry hits when its parity is good, it is valid and its MAC equals
``in_smac``. The lowest-numbered hitting way wins. A way with bad parity is
ignored.

EtherType classifier
^^^^^^^^^^^^^^^^^^^^

The classifier has ``ETYPE_ENTRIES`` entries in flops. The parameter accepts 8
to 32, and this build has 32. Entry *e* matches when its parity is good, it is
valid, ``(in_ethertype ^ ethertype) & mask`` is zero, and bit ``in_port`` of its
port bitmap is set. The lowest-numbered matching entry wins. An entry with bad
parity is ignored.

Port defaults
^^^^^^^^^^^^^

The port default table has 32 entries in flops, one for each ``in_port``. It
holds the PVID, the default priority, the accepted frame types and the ingress
filter enable.

Resolution
^^^^^^^^^^

The first rule that applies gives ``out_source``, ``out_vid`` and ``out_pcp``.
*tag_pcp* is ``in_otag_tci[15:13]`` when the outer tag is present and the port
default priority otherwise.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``out_source``
     - ``out_vid``
     - ``out_pcp``
   * - Translation hit
     - 0
     - entry new VID
     - entry PCP if its override bit is set, else *tag_pcp*
   * - Tagged frame (translation missed)
     - 1
     - outer VID
     - ``in_otag_tci[15:13]``
   * - EtherType match
     - 2
     - entry VID
     - entry PCP
   * - MAC hit
     - 3
     - entry VID
     - *tag_pcp*
   * - Otherwise
     - 4
     - port default PVID
     - *tag_pcp*

Rules 3 to 5 apply only to untagged and priority-tagged frames. Values 5 to 7
of ``out_source`` are not used.

Drop
^^^^

``out_drop`` is set when any of these holds:

- The accepted frame types of the port reject the frame: 0 admits all frames,
  1 admits only tagged frames, 2 admits only untagged and priority-tagged
  frames, and 3 admits none.
- The port's ingress filter is enabled and bit ``in_port`` of the membership
  entry of ``out_vid`` is clear.
- The port's ingress filter is enabled and the membership row read for
  ``out_vid`` has bad parity.
- The port default entry has bad parity. Its fields are still used for the
  rest of the resolution.
- The frame carries the VID 0xFFF, which IEEE 802.1Q reserves, in a tag as
  received: the outer tag is present (``in_otag_valid`` high) and
  ``in_otag_tci[11:0]`` is 0xFFF, or the frame is in the double format and
  ``in_itag_tci[11:0]`` is 0xFFF.

The reserved VID rule looks only at the received tags. It changes nothing
but ``out_drop``: ``out_source``, ``out_vid``, ``out_pcp``, the output tags,
the counters and the parity registers are as the other rules give them. A
frame that a table resolves to VID 0xFFF, for example by a translation
entry whose new VID is 0xFFF, is not dropped by this rule, since such an
entry is an error of software.

Membership
^^^^^^^^^^

Membership holds one bit for each of 4,096 VIDs and 32 ports, in 1,024 rows of
128 bits. VID *v* is in row ``v[11:2]``, and its bit for port *p* is bit
``32 * v[1:0] + p`` of that row. Each row has one even-parity bit, held in a
flop beside the macros.

Parity errors
^^^^^^^^^^^^^

Every table entry carries one even-parity bit: the parity bit equals the XOR of
the entry's stored data bits, so a correct entry has an even number of ones.

``out_parity_error`` is set when any row read for the descriptor has bad
parity: any translation way, any MAC way, any EtherType entry, the port default
entry, the membership row, or the counter word that a translation hit reads
(see Counters). Each descriptor with ``out_parity_error`` set increments
``PARITY_COUNT`` and, when ``PARITY_FIRST`` is not yet valid, records there the
first failing table in this order: translation (lowest way), MAC (lowest way),
EtherType (lowest entry), port default, membership, counter. A descriptor
accepted on edge *k* is counted on edge *k* + 8.

Tag rewrite
^^^^^^^^^^^

Only a translation hit rewrites tags. For every other source the tags leave as
they came: ``out_otag_*`` and ``out_itag_*`` equal the ``in_`` fields bit for
bit. For a translation hit, with *vid* and *pcp* the resolved values, the outer
operation gives the outer tag:

.. list-table::
   :header-rows: 1

   * - Outer op
     - ``out_otag_valid``, ``out_otag_tpid``, ``out_otag_tci``
   * - 0, keep
     - as received
   * - 1, replace
     - 1, received TPID (0x8100 if none), ``{pcp, received DEI (0 if none), vid}``
   * - 2, strip
     - 0, 0, 0
   * - 3, push
     - 1, 0x88a8, ``{pcp, 0, vid}``

With push the received outer tag (valid, TPID and TCI as received) becomes the
inner tag and the inner operation is not used. Otherwise the inner operation
gives the inner tag from the received inner tag in the same way, with 0 keep,
1 replace (TPID 0x8100 if none), 2 strip and 3 keep. The received inner tag is
the ``in_itag_`` fields whenever ``in_itag_valid`` is high, in every tag
format, including a frame without an outer tag.

Counters
--------

Every translation entry has a counter word of 28 bits of packets and 35 bits of
bytes. Each translation hit adds 1 to the packets and ``in_len`` to the bytes,
both modulo their width. A dropped frame is counted like any other.

The count is exact at full rate. Any number of hits on one entry in
consecutive or nearly consecutive cycles, at any spacing, all count, and a
software clear, write or translation write on the entry counts as happening at
the point in the descriptor stream where its slot was taken: hits ahead of it
are in the value it returns, and hits behind it add to the value it leaves.

The update reads the stored word and checks its parity. When the parity is bad
the descriptor's ``out_parity_error`` is set, and the error is kept with the
word: the word written back carries bad parity again, so the error stays
visible until software writes or clears the counter. The count itself is still
updated.

Software access
---------------

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - ``DATA0``
     - RW
     - Staging buffer bits 31:0
   * - 0x04
     - ``DATA1``
     - RW
     - Staging buffer bits 63:32
   * - 0x08
     - ``DATA2``
     - RW
     - Staging buffer bits 95:64
   * - 0x0c
     - ``DATA3``
     - RW
     - Staging buffer bits 127:96
   * - 0x10
     - ``COMMAND``
     - RW
     - A write issues a command. A read returns the whole word last written
       to ``COMMAND``, a refused command's included.
   * - 0x14
     - ``STATUS``
     - RO
     - Bit 0 ``READY`` (core out of reset and initialized), bit 1 ``BUSY``
       (the core holds a command), bits 15:8 ``ETYPE_ENTRIES``.
   * - 0x18
     - ``PARITY_COUNT``
     - RO, write clears
     - Bits 15:0: descriptors with a parity error, saturating at 0xffff. A
       write of any value clears this register and ``PARITY_FIRST``.
   * - 0x1c
     - ``PARITY_FIRST``
     - RO
     - Bit 31 valid, bits 18:16 table, bits 11:0 index of the first failing
       read since the last clear, with the ``TABLE`` codes and ``INDEX``
       layout of ``COMMAND`` (membership row ``VID[11:2]``, counter by its
       translation index, port for a port default, entry for EtherType).

The staging buffer honours ``axi_wstrb`` byte by byte. ``COMMAND`` and
``PARITY_COUNT`` take the whole word and ignore ``axi_wstrb``. Writes to
``STATUS`` and ``PARITY_FIRST`` change nothing and return OKAY. The csr reset
clears the staging buffer and ``COMMAND``. ``PARITY_COUNT`` and
``PARITY_FIRST`` are core registers: the core reset clears them, the csr reset
does not.

Commands
^^^^^^^^

.. list-table:: ``COMMAND`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 11:0
     - ``INDEX``
     - entry index in the table
   * - 18:16
     - ``TABLE``
     - 0 translation, 1 MAC VLAN, 2 membership, 3 counter, 4 EtherType,
       5 port default
   * - 25:24
     - ``OP``
     - 0 read, 1 write, 2 clear (counter table only)
   * - 28
     - ``INVERT``
     - a write stores the inverted parity bit

Other bits of ``COMMAND`` are ignored.

.. list-table:: Tables
   :header-rows: 1

   * - ``TABLE``
     - Index
     - Entry in the staging buffer
   * - 0 translation
     - way in bits 9:8, row in bits 7:0
     - 0 valid, 2:1 tag format, 7:3 port, 19:8 outer VID, 31:20 inner VID,
       43:32 new VID, 46:44 PCP, 47 PCP override, 49:48 outer op,
       51:50 inner op, 62:52 reserved, 63 parity
   * - 1 MAC VLAN
     - way in bit 8, row in bits 7:0
     - 0 valid, 48:1 MAC, 60:49 VID, 62:61 reserved, 63 parity
   * - 2 membership
     - row 0 to 1023 (VID bits 11:2)
     - 127:0 the row
   * - 3 counter
     - as translation
     - 27:0 packets, 62:28 bytes, 63 parity
   * - 4 EtherType
     - entry 0 to ``ETYPE_ENTRIES`` - 1
     - 0 valid, 16:1 EtherType, 32:17 mask, 64:33 port bitmap, 76:65 VID,
       79:77 PCP, 127 parity
   * - 5 port default
     - port 0 to 31
     - 11:0 PVID, 14:12 PCP, 16:15 accepted frame types, 17 ingress filter
       enable, 127 parity

A write stores the staging buffer's fields. The block computes the parity bit
over the stored bits and inverts it when ``INVERT`` is set; the parity bit of
the staging buffer is not used. In the SRAM tables (translation, MAC,
counter) the reserved bits are stored as written and are covered by parity. In
the flop tables (EtherType, port default) the unlisted bits are not stored and
read as zero. A membership row's parity bit is kept apart and is not returned
by a read.

The staging buffer after a command:

.. list-table::
   :header-rows: 1

   * - Command
     - Staging buffer afterwards
   * - read (any table)
     - the stored entry with its parity bit; for a counter, the current count
       with every hit ahead of the command included; unlisted bits zero
   * - counter clear
     - the count before the clear, as a read gives it; the counter becomes 0
       with good parity
   * - counter write
     - the count before the write, as a read gives it
   * - translation write
     - the entry's counter word before the write, as a read gives it; the
       write also clears that counter to 0 with good parity
   * - other writes
     - unchanged
   * - any command that returns SLVERR, a core reset's included
     - unchanged

A command whose ``TABLE`` is 6 or 7, whose ``OP`` is 3, whose ``OP`` is clear
on a table other than the counters, or whose ``INDEX`` is out of its table's
range is not executed. Its write returns SLVERR at once.

Command timing
^^^^^^^^^^^^^^

A write to ``COMMAND`` is taken when its address and data have both been
accepted. We count ``core_clk`` edges from edge *h*, the ``csr_clk`` edge on
which the later of the two is accepted. If the slave is then still serving
another transfer, *h* is instead the edge on which the master takes that
transfer's response.

- On edge *h* + 2 the slave hands the command, with a copy of the staging
  buffer, to the core side.
- On edge *h* + 3 the core sets ``BUSY``.
- The command then waits for a slot, an edge on which no descriptor is
  accepted. Its slot is the first such edge from *h* + 4 on. Edge *h* + 3 is
  never the slot, even when no descriptor is accepted on it.
- If descriptors are accepted on every edge from *h* + 4 to *h* + 36,
  ``in_ready`` is low at edge *h* + 37, which becomes the slot.

The slot therefore falls between edges *h* + 4 and *h* + 37. Because *h* is a
``csr_clk`` edge, these counts are the same whichever ``core_clk`` edges the
``csr_clk`` edges fall on.

The slot travels down the pipeline as a descriptor would and reads or writes
each table at the stage where descriptors read it, so that every descriptor
accepted before the slot sees the old contents and every one accepted after it
sees the new. ``BUSY`` falls when the slot leaves the pipeline, 8 cycles after
it was taken, and the slave then copies any read data into the staging buffer
and returns OKAY. The write response is therefore sent only once the command
has taken effect.

A slot produces no descriptor at the output (``out_valid`` is low in its
cycle).

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A command and a descriptor on the same table entry
     - Ordered by acceptance: the descriptor uses the old entry if it was
       accepted before the slot and the new one if after.
   * - Hits on one counter 1, 2, 3 or 4 cycles apart, or in every cycle
     - Every hit counts.
   * - A counter clear with hits 1, 2 or 3 cycles behind it
     - The clear returns the hits ahead of it. The counter afterwards holds
       exactly the hits behind it.
   * - A counter clear, counter write or translation write with hits
       1, 2 or 3 cycles ahead of it
     - The hits are in the returned value and are then cleared or overwritten.
   * - A translation write on an entry with hits right behind it
     - The hits behind it are counted under the new entry, from zero.
   * - Two ways hold the same key
     - The lowest way wins. Only its counter counts.
   * - A counter row read and written on the same edge
     - The read sees the old word; the forwarding gives the update the new one.
   * - A descriptor and a command offered in the same cycle
     - The descriptor is accepted and the command waits, except on edge
       *h* + 37 of Command timing, where ``in_ready`` is low.
   * - A complete AXI write and a read held at once
     - The write is served first.
   * - A write to ``PARITY_COUNT`` and a parity error counted on the same
       ``core_clk`` edge
     - The clear wins. The clear acts on exactly one ``core_clk`` edge, the
       first after the ``csr_clk`` edge on which the slave serves the write.
   * - A counter write with ``INVERT`` and hits 1 to 4 cycles behind it
     - Every such hit sees the bad parity (``out_parity_error`` set), and the
       word stays with bad parity.
   * - A core reset at any point of a command's life after the handshake
     - The command returns SLVERR. Its effect on the tables, if any, is
       erased by the initialization that follows.

Resets and initialization
-------------------------

Core reset alone
^^^^^^^^^^^^^^^^

The core reset clears every descriptor in flight, ``out_valid``, the EtherType
classifier and port default entries (all fields zero, which is good parity),
the membership parity flops, ``PARITY_COUNT``, ``PARITY_FIRST`` and any command
the core holds. ``in_ready`` is low during the reset. When the reset ends an
initialization engine writes zero with good parity to every SRAM row, which
takes 256 cycles. ``in_ready`` and ``STATUS.READY`` rise when it is done, on
the 260th rising edge of ``core_clk`` after ``core_rst_n`` rises, and stay
high. The 261st is the first edge that accepts a descriptor, and a ``STATUS``
read that the slave serves on it or later returns ``READY`` high; one served
earlier in the initialization returns it low.

A command that the core reset overtakes is lost. The slave, seeing the core in
reset or initialization at any time while it waits for the command, before or
after the core took it, returns SLVERR for it. The same holds for a command
that the slave accepted before the reset and holds, behind a response that
the master has not yet taken, until after ``STATUS.READY`` rises: it returns
SLVERR when it is served, without reaching the core, and leaves the tables
as the initialization wrote them.
The slave accepts nothing until ``STATUS.READY`` is high again, and the first
transfer offered then is accepted normally.

Csr reset alone
^^^^^^^^^^^^^^^

The csr reset clears the slave, the staging buffer and ``COMMAND``, and drops
any transfer in progress without a response. Descriptors are not affected. A
command that the core already holds runs to completion with the copy of the
data that it took, and writes its table as software asked, but its read data
and completion are not reported to anybody. The slave keeps every ready output
low until that command has completed, so a new command never meets an old one.
A command that the slave had not yet handed over is dropped, in full: the core
never sees part of it.

Scan
----

``scan_mode`` and ``scan_en`` are low in functional use. In shift mode both
clocks run at 100 MHz and every flop except the six reset synchronizer flops
is on a chain. The unused spare flops of the layout hold a constant and are on
no chain. Chains 0 to 14 hold the ``core_clk`` flops in balanced lengths,
and chain 15 holds the ``csr_clk`` flops.
