lleida-pwe specification
========================

lleida-pwe is the ATM-to-MPLS direction of the line card's pseudowire interworking. It takes
ATM cells from the framer multiplexer, maps each VC onto an MPLS pseudowire and hands
finished packets to the traffic manager. The block is ``pwe``, one flat ASAP7 partition with
36 SRAM macros and about 93,000 standard cells at eight engines. The core runs on
``core_clk`` at 1.475 GHz (678 ps) and the AHB-Lite control port on ``hclk`` at 500 MHz.

Cells flow one way. The intake steers each cell to the engine that owns its VC. The engine
reads and updates the VC's context, rewrites the cell for its mode, stores it in a slot of
the shared cell buffer and links it to its packet. When a packet closes, the engine pushes a
descriptor to the packet builder, which reads the cells back, prepends two label stack
entries and the control word, and packs the bytes onto the 256-bit packet bus.

Units
-----

======================  ===============================  ====================================  =========================================================
unit                    module                           macros                                function
======================  ===============================  ====================================  =========================================================
intake                  ``pwe_intake``                                                         cell bus, framing and tag checks, pool of eight cells,
                                                                                               dispatch to the engines, ``cell_ready``
engine (x8)             ``pwe_engine``                   1 static and 1 state ``256x128``      context read-modify-write, the three modes, CRC-32,
                                                                                               length check, sweep, descriptors
write crossbar          ``pwe_wxbar``                                                          bank scheduler, one write bus for each half of the array
cell buffer (x16)       ``pwe_bank``                     one ``256x256``                       one bank and its masked read output
read crossbar           ``pwe_rxbar``                                                          pair, row and builder read registers
buffer manager          ``pwe_bufmgr``                   two ``2048x39``                       free list, links, prefetch, free count, CLP1 threshold
packet builder          ``pwe_builder``                  two ``256x64``                        descriptor queue, chain walk, headers, byte packing,
                                                                                               landing FIFO, output skid
control                 ``pwe_ahb``, ``pwe_csr``                                               AHB-Lite slave on ``hclk``, crossing, staging register,
                                                                                               counters, thresholds, time base
wrappers                ``pwe_sram_*``, ``pwe_sync``,                                          kit macros, two-flop synchronizer, ICG cell
                        ``pwe_clock_gate``
======================  ===============================  ====================================  =========================================================

``ENGINES`` is the sizing parameter (2, 4 or 8). It is 8, the setting whose synthesized size comes nearest the planned 85,000 cells (92,934 cells at 8 against 62,012 at 4). The eight static and eight
state macros split evenly among the engines, so the macro count is 36 at every setting. With
``b = log2(ENGINES)``, VC ``v`` belongs to engine ``engine_of(v, b)``, the XOR of every
``b``-bit field of ``v``, so that VCs numbered by port (``32 * port + k``) spread over all
engines. Its local index is ``v >> b`` (0 to 255 at eight engines). The local index selects
the macro (``local / 256``) and the row (``local % 256``) within the engine.

Intake
~~~~~~

The intake checks the framing and the tag of each cell (rules in the interface
description) and keeps up to eight whole cells in flops. Of beat 0 it keeps only the VC and
the PTI and CLP bits. A dispatch bus carries each engine's oldest waiting cell to that
engine. It moves one 128-bit beat a cycle, and a cell is its three payload beats on three
consecutive cycles, with the VC and the four header bits beside them. Engines with a
waiting cell and ``room`` high are served round robin. A cell is chosen two cycles before
its first beat is on the bus, and that beat lowers the engine's ``room`` in time for the
choice made with the cell's last beat. Cells of one VC reach their engine in arrival order
because each engine takes its own cells oldest first.

``cell_ready`` is a register. It is low in reset, low until the table clear is done, and
low while the pool has no entry free for a new cell (the entry being filled counts as
used). A busy engine does not stop the bus while the pool has room.

Engine
~~~~~~

An engine holds exactly one operation in its context pipeline: a cell, a sweep visit or an
AHB access. The operation reads the static and the state word of its VC in one cycle from the
two macros of its row, registers them, updates the state in at most two more stages and
writes it back. An operation takes six cycles from issue to write-back, within the eight
that the plan allows, and the next one issues in the write-back cycle at the earliest. Two
operations on one VC therefore never overlap, and no bypass is needed.

The issue rules are these:

- A waiting cell takes any free issue slot once the write register has handed its last
  cell's rows and link to the crossbar and the buffer manager. One engine peaks at about one
  cell every eight cycles (8.3 with every cell on one engine, run dispatch-1), more than
  three times its share of the input at eight engines.
- AHB accesses and sweep visits together get at least one operation in every 32 cycles. When
  an AHB access waits it goes first.
- While the parked descriptor register is full, the engine issues no cell and no sweep visit
  but goes on serving AHB accesses.

The engine has two cell registers. One receives a cell from dispatch and folds beats 1 to 3
into a 32-bit CRC remainder while the cell waits. The other holds the cell being written to
the buffer. The context loop applies only the fixed 384-bit advance matrix to the stored CRC
register and XORs in the remainder, so the loop is one registered SRAM read, a 32 by 32 XOR
network and the count, close and pointer logic.

Cell handling in order of the checks, with the event counted (events are listed in the
interface description):

1. VC in ``MODE_OFF``: the cell is dropped (``EV_VC_OFF``).
2. SDU mode and PTI[2] set (OAM or RM cell): dropped (``EV_OAM_DROP``).
3. SDU mode and ``discarding`` set: dropped without an event. A last cell (PTI[2] clear,
   PTI[0] set) clears ``discarding``.
4. SDU mode and the cell would make ``cells`` exceed ``sdu_max``: the SDU is discarded
   (``EV_OVERSIZE``).
5. CLP set and ``clp1_block`` high: the cell is refused (``EV_CLP1_DROP``).
6. No prefetched slot: the cell is refused (``EV_NO_BUFFER``).
7. Otherwise the cell is stored and linked, and the close rules below apply.

Discarding an SDU (check 4, or a refusal at check 5 or 6 in SDU mode) queues at once a
discard descriptor for the cells already stored, clears the running state except ``seq``
and sets ``discarding`` unless the cell was the SDU's last. A refusal in SDU mode also counts
``EV_SDU_DISCARD`` once for the SDU. None of the SDU's remaining cells is stored, so a damaged
SDU never holds buffer space while it waits for its end. A discard with no stored cells
pushes no descriptor.

Packets close as follows:

- Cell modes: after a cell is stored, ``cells == cell_count`` closes the packet. A cell
  refused at check 5 or 6 closes the open packet, which is sent without that cell as at a
  timer close.
- SDU mode: a stored last cell closes the SDU, which is then checked (CRC-32 and length,
  below).
- Sweep: a visit closes an open packet whose configured ``timer`` is not zero and whose
  ``now - deadline``, as a signed 12-bit value, is zero or more. ``deadline`` is set to
  ``now + timer`` at the packet's first cell. In cell modes the packet is sent. In SDU mode
  the SDU is discarded (``EV_TIMEOUT``).
- Sweep while out of slots: a visit closes an open packet whose ``timer`` is 0 while the
  buffer is out of slots, that is while no fresh slot is left, the free list is empty and an
  engine holds no prefetched slot (``slots_out`` of the buffer manager, registered again in
  each engine). In cell modes the packet is sent short. In SDU mode the SDU is discarded
  (``EV_SDU_DISCARD``) and ``discarding`` is set, so its remaining cells are dropped up to its
  last.

The sweep acts only on open packets (``open`` set). A ``discarding`` SDU ends at its next
last cell or at a commit.

With ``timer`` 0 a packet or SDU has no timer while slots are free: it closes at its count
or last cell, at a refused cell or at a commit, and by the sweep only while the buffer is out
of slots. No configuration or traffic can therefore hold every slot for good; cells may be
refused until the sweeps reach the open packets, at most one round.

The descriptor is pushed only after both rows of the last cell and its link have been
granted, so the builder never reads a slot or a link before it is written.

Parked descriptor
~~~~~~~~~~~~~~~~~

A closing operation always finishes its write-back, even when ``desc_ready`` is low. Its
descriptor then waits in a one-entry register in the engine, and while that register is full
the engine serves only AHB accesses. An AHB access therefore finishes in a bounded time even
when the traffic manager holds ``pkt_ready`` low for long.

A commit that would have to close a packet, or queue a discard, while the register is full
is refused. It changes nothing, the AHB write gets an ERROR response and software retries
it. Other AHB operations, to this VC included, continue. Because the staging register keeps
its words, a retry needs only the write of static word 3. A commit that ends a
``discarding`` SDU queues nothing and is served.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Static words 0 to 2 are written to a staging register in ``pwe_csr``. The write of word 3
commits the staging words and word 3 to the VC in one engine operation. The staging register
is shared by all VCs, so software writes words 0, 1, 2 and 3 of one VC in that order.

From revision 0x50570101, ``pwe_csr`` checks the written word 3 in its decode cycle. A commit
whose ``cell_count`` (modes 1 and 2) or ``sdu_max`` (mode 3) is out of range is answered
ERROR there, by the path that refuses writes of state words 0 to 2, and never reaches an
engine. The engine's own refusal, for a full parked descriptor register, is unchanged.

When the VC holds an open packet (or a ``discarding`` SDU) and the new word disables the VC
or changes the mode, either label, either TTL, ``cell_count`` or ``sdu_max``, the same
operation closes the packet under the old configuration and clears the running state except
``seq``. In cell modes the packet is sent with a sequence number. In SDU mode the stored
cells are discarded and ``EV_SDU_DISCARD`` is counted, except for a ``discarding`` SDU, which
was counted when it started to discard and stores nothing. Any other change writes the word
and keeps the state. New traffic classes apply from the packet's close. The sweep judges a
packet by the timer in force at its visit and the ``deadline`` set at its first cell. A
packet opened under timer 0 therefore closes at the first visit after a timer is set (up to
2048 ticks later if its signed 12-bit age has wrapped below zero), and an open packet whose
timer is set to 0 waits for its count or last cell, or for a visit while the buffer is out
of slots. A change from one non-zero timer to another applies from the next first cell.

A commit never changes ``seq``. Only the table clear after a core reset (``seq = 1``) and an
AHB write of state word 3 change it outside of sending packets, so changing a live VC's cell
count keeps its sequence running.

Sweep and time base
~~~~~~~~~~~~~~~~~~~

``now`` is a 12-bit count that advances every ``TICK + 1`` core cycles. At the reset value
of ``TICK`` (1474) a tick is 1.0 us. A write of ``TICK`` restarts the current period with
the new length.

Each engine's sweep visits its local indices 0 to 255 in turn, one per sweep operation. With
a cell always waiting, the sweep still gets every 32-cycle window that no AHB access takes,
so one round takes at most ``32 * 256 = 8,192`` core cycles (5.6 us) plus 32 cycles for
each table access to that engine during the round. Back-to-back table accesses to one engine
under a saturating cell load therefore hold the sweep back for as long as they last.

A packet closes between its deadline and one sweep round later. Because the age is compared
as a signed 12-bit value, ``timer`` plus the sweep round in ticks must stay below 2048. At
the reset value of ``TICK`` a round without table accesses is 6 ticks, so any ``timer`` up
to 2041 is safe. While a parked descriptor stops the sweep, a packet older than 2048 ticks
wraps and closes up to 2048 ticks late.

Cell modes and packet formats
-----------------------------

The packet follows "Encapsulation Methods for Transport of Asynchronous Transfer Mode (ATM)
over MPLS Networks" (RFC 4717). Its control word follows section 3, "Generic PW MPLS
Control Word", of "Pseudowire Emulation Edge-to-Edge (PWE3) Control Word for Use over an
MPLS PSN" (RFC 4385). We use that generic word in every mode, with the flags of RFC 4717
section "The Preferred Control Word" in SDU mode.

Every packet starts with two label stack entries, ``{label[19:0], tc[2:0], S, ttl[7:0]}``,
first the tunnel entry (``S = 0``) and then the PW entry (``S = 1``), with the labels and
TTLs of the VC's static word. Both entries carry ``tc_clp1`` when any cell of the packet had
CLP set, and ``tc_clp0`` otherwise. The byte offsets on the packet bus are in the interface
description.

================  ===============  ======================================================  ===================================
mode              bytes per cell   per cell                                                RFC 4717 section
================  ===============  ======================================================  ===================================
N-to-one          52               ``{vpi_vci[27:0], PTI[2:0], CLP}``, then 48 payload      "ATM N-to-One Cell Mode"
                                   bytes. VPI and VCI come from the static word.
one-to-one        49               ``{M = 0, V = 0, 2'b00, PTI[2:0], CLP}``, then 48        "ATM One-to-One Cell Mode"
                                   payload bytes
AAL5 SDU          48 (SDU cut      the payload. The packet carries the CPCS-SDU without     "ATM AAL5 CPCS-SDU Mode"
                  to its length)   pad and trailer.
================  ===============  ======================================================  ===================================

Control word
~~~~~~~~~~~~

In every mode the control word is 32 bits, bit 31 sent first.

=========  ==========  ==========================================================================
bits       field       value
=========  ==========  ==========================================================================
31:28      first       ``0000``
27:24      flags       cell modes: ``0000``. SDU: ``{T = 0, E, C, U = 0}``.
23:22      FRG         ``00``
21:16      length      ``4 + P`` when that is below 64, else 0
15:0       sequence    the VC's next sequence number
=========  ==========  ==========================================================================

``P`` is the payload in bytes: 52 or 49 a cell in the cell modes, and ``L`` in SDU mode. So
only a one-cell packet in a cell mode, or an SDU of up to 59 bytes, has a non-zero length,
which follows the generic word's rule for payloads that the link layer may pad. ``E`` is the
EFCI bit (PTI[1]) of the SDU's last cell and ``C`` is set when any cell of the SDU had CLP
set. ``T = 0`` marks an SDU payload. We never send OAM cells in SDU mode, and ``U`` is 0
because the block does not carry a Frame Relay command/response bit.

In one-to-one mode RFC 4717 also allows a three-byte word completed by the first cell's
header byte. We keep the generic four-byte word there too, so that every mode has the same
12-byte header, and the far end must be set up for it.

Sequence numbers follow RFC 4717 section "Setting the Sequence Number Field in the Control
Word". ``state.seq`` holds the VC's next number, and it is 1 after the table clear. Every
packet sent takes it, and then ``seq`` becomes 1 if it was 65535, or ``seq + 1`` otherwise,
so 0 is never sent. Discards take no number.

AAL5 reassembly
~~~~~~~~~~~~~~~

An SDU-mode VC carries AAL5 CPCS-PDUs as defined in "B-ISDN ATM Adaptation Layer
specification: Type 5 AAL" (ITU-T I.363.5). The PDU is the SDU, 0 to 47 pad bytes and the
8-byte trailer ``{CPCS-UU, CPI, Length[15:0], CRC-32}``, in whole cells.

The CRC-32 uses the generator polynomial ``0x04C11DB7``, bits taken most significant first,
with the register preset to all ones at the SDU's first cell. ``state.crc`` holds the register
between cells. For each cell the engine computes ``crc' = A384 * crc XOR r``, where ``A384``
advances the register over 384 zero bits and ``r`` is the register after the cell's 48 bytes
starting from zero. Over a whole good PDU, trailer included, the register ends at
``0xC704DD7B``.

At the last cell the engine checks, in this order:

- The CRC register equals ``0xC704DD7B``. Otherwise ``EV_CRC_ERROR`` is counted.
- The trailer length ``L`` (payload bytes 42 and 43 of the last cell) is at least 1 and the
  cell count equals ``ceil((L + 8) / 48)``. Otherwise ``EV_LENGTH_ERROR`` is counted. The
  length is checked only when the CRC is good, so each bad SDU counts once.

A failed SDU becomes a discard descriptor and takes no sequence number. A good one is sent
with ``sdu_bytes = L``.

Slots and descriptors
---------------------

The buffer has 2,048 slots. Slot ``s`` is in bank ``s[3:0]``, rows ``{s[10:4], 0}`` and
``{s[10:4], 1}``. Row 0 holds bytes 0 to 31 of what the builder sends for the cell and row 1
bytes 32 to 63, byte 0 in bits [255:248]. Unused bytes are zero.

Bank ``b`` stands in half ``b[3]`` (0 west of the spine, 1 east), bank row ``b[2]`` (0 next
to the engines), pair ``b[1]`` (0 inner, next to the spine) and side ``b[0]`` within the
pair.

The descriptor is 128 bits (``pwe_pkg::descriptor_t``).

=========  ================  ===================================================================
bits       field             meaning
=========  ================  ===================================================================
127        reserved          0
126:116    ``head``          first slot of the chain
115:108    ``cells``         cells to walk and free
107:94     ``sdu_bytes``     SDU mode: bytes to send (``L``). Cell modes: 0.
93:92      ``mode``          mode at the close
91         ``discard``       walk and free, send nothing
90:59      ``control_word``  as built by the engine
58:39      ``tunnel_label``  from the static word
38:31      ``tunnel_ttl``    from the static word
30:11      ``pw_label``      from the static word
10:3       ``pw_ttl``        from the static word
2:0        ``tc``            ``tc_clp1`` if any cell had CLP set, else ``tc_clp0``
=========  ================  ===================================================================

Cell buffer and crossbars
-------------------------

The banks are single port, so the scheduler in ``pwe_wxbar`` grants each bank one access a
cycle. The eight banks of each half share one 256-bit write bus, selected among the engines
in the spine. Each half grants at most one write a cycle, among the engines that request one
of its banks, in the order given below. An engine holds ``wr_req``, bank, row and data stable until
``wr_gnt``.

A builder read (``rd_req``) wins its bank and ``rd_accept`` is high, except over a write to
that bank that has already waited one cycle. The write is then granted, ``rd_accept`` is low
and the builder holds the read one more cycle. ``wr_gnt`` and ``rd_accept`` are
combinational from registered inputs. Among the writes to one half the oldest request wins,
ties going to the lower engine number. Round robin was dropped because a bounded proof showed
that a write blocked for one cycle by a read could then be passed over without limit. A write
loses at most one cycle to a read of its bank and waits for the other engines' grants on its
half, so it is granted within ``2 * ENGINES`` cycles (16) of its request. An unbounded proof
holds this at two, four and eight engines (``make prove``), and the worst wait meets the
bound exactly at four and eight.

The read latency is fixed at five cycles from the registered request. A read accepted in
cycle ``t`` gives ``rd_valid`` in cycle ``t + 5``.

======  ===================================================================  ============================
edge    register                                                             place
======  ===================================================================  ============================
0       builder read request (bank, row), accepted                           spine foot
1       bank command (``bank_ce``, ``bank_we``, ``bank_addr``),              spine foot
        ``half_wdata``, one-hot ``bank_rd_sel``
2       SRAM captures the command. ``pwe_bank`` registers its read select.   bank
3       pair register, OR of the two masked bank outputs of a pair           pair channel
4       row register, outer pair gated by its select and ORed into the       spine edge
        inner pair's output, one per bank row of each half
5       builder data register, 4:1 over the four row registers               spine foot
======  ===================================================================  ============================

The macro output is undefined in a cycle after a clock without a read, so every stage masks
with a registered one-hot select that travels with the request. ``pwe_bank`` outputs
``rdata`` ANDed with its select.

Buffer manager
--------------

The free list is a FIFO of slot numbers in one ``2048x39`` macro. The links (next slot, 11
bits) are in the other, addressed by slot. After a reset, slots are first handed out from a
counter ``c = 0 .. 2047`` as ``slot = {c[10:4], c[3:0] ^ c[7:4] ^ {1'b0, c[10:8]}}``, so
successive cells of one VC go to different banks and no initialization pass is needed. Then
slots come from the FIFO.

Each engine has up to two prefetched slots held in the buffer manager (``slot_avail``,
``slot_next``, ``slot_take``). ``free_count`` is 2,048 minus the slots taken and not yet
freed, so prefetched slots count as free. It is 2,048 at idle. ``clp1_block`` is the register
``free_count < CLP1_LIMIT``.

The link macro takes one access a cycle. Engine link writes are served round robin. A
builder chain read wins unless a write has waited a cycle, and its ``chain_next`` is valid
two cycles after ``chain_gnt``. The FIFO macro also takes one access a cycle, a push from the
builder or a pop that refills a prefetch.

Packet builder
--------------

The descriptor queue holds 256 entries of 128 bits over the two ``256x64`` macros.
``desc_ready`` is high for at most one engine a cycle, round robin, and only while the queue
has room.

The builder walks each chain through the link macro, reads two rows a cell and frees each
slot after both its rows are accepted and its link read has returned (or it is the last
cell). A discard descriptor is walked and freed with no row reads and no output. In SDU mode
the builder walks every cell of the PDU but sends exactly ``sdu_bytes``, so a last cell that
holds only pad and trailer is freed and never sent.

Read data lands in a FIFO of at least 12 rows, sized to the round trip from read issue to
the registered ``pkt_ready``. A read is issued only while the free entries exceed the rows
in flight, so a fall of ``pkt_ready`` never loses data. The bytes are packed by a byte
shifter over two pipeline stages. ``pkt_ready`` feeds only a register, and a two-entry skid
buffer keeps the valid/ready rule.

Control
-------

``pwe_ahb`` runs on ``hclk`` and passes every word access to ``pwe_csr`` on ``core_clk`` over
one four-phase request and acknowledge pair. ``xreq`` is an ``hclk`` register synchronized
into the core, ``xack`` a core register synchronized into ``hclk``. ``xaddr``, ``xwrite`` and
``xwdata`` are held stable while ``xreq`` is up, and ``xerr`` and ``xrdata`` while ``xack``
is up. After an answer the slave raises no new request until the synchronized ``xack`` is
low.

From revision 0x50570102 the slave also mends a state write of ``seq`` 0. When the address
phase register's bit 15 is set (the state table) and ``hwdata[31:16]`` is zero, bit 16 of
``xwdata`` is loaded as 1, so the engine stores ``seq`` = 1. The core uses the data of no
other access with bit 15 set, so nothing else changes. The test sits between the
``ahb_hwdata`` ports and ``xwdata`` on ``hclk``, within the ports' budget, and the crossing
is unchanged.

Context accesses go to the owning engine and wait for its issue slot. Registers and counters
are answered by ``pwe_csr`` itself. Inside the core an access is answered within 48 core
cycles of the synchronized request (at most 32 to an issue slot, at most 8 for the
operation, the rest in the control unit's registers).

AHB access time
~~~~~~~~~~~~~~~

We bound the data phase of one access in ``hclk`` cycles, counted from the edge that samples
its address phase to the edge that samples ``hreadyout`` high.

=====================================================================  =============
step                                                                   hclk cycles
=====================================================================  =============
address phase to the ``xreq`` register                                 1
``xreq`` synchronizer and core service, 3 + 48 core cycles (34.6 ns),  18
until the first ``hclk`` synchronizer flop takes ``xack``
second synchronizer flop                                               1
answer register                                                        1
``hreadyout`` register, then the edge that samples it high             2
**one access, previous one finished**                                  **23**
previous access's return phase not yet seen                            +1
second cycle of an ERROR response                                      +1
**bound**                                                              **25**
=====================================================================  =============

The return phase of the previous access is its ``xreq`` falling, seen in the core (3 core
cycles), and ``xack`` falling (up to 2 core cycles) and passing the ``hclk`` synchronizer. The
core part (3.4 ns) ends before the second ``hclk`` edge, so the return costs at most one
cycle beyond the end of the previous data phase. A data phase therefore never lasts more than
25 ``hclk`` cycles (50 ns), and the testbench asserts that bound. The table counts the
core's 34.6 ns and 3.4 ns in ``hclk`` cycles of 2.0 ns. A slower ``hclk`` covers them in as
many cycles or fewer, so the bound holds with ``core_clk`` at 678 ps and ``hclk`` at 2.0 ns
or slower. Accesses with a bad size or alignment get a two-cycle ERROR at once and never
reach the core.

Counters and thresholds
~~~~~~~~~~~~~~~~~~~~~~~

There is one 32-bit counter for each event of ``pwe_pkg::event_t``. Events are one-cycle
pulses from the intake, the engines and the builder. In each cycle a counter adds the number
of its event bits that are set and saturates at ``0xFFFFFFFF``. An AHB write clears it, and
the clear wins over the events of the same cycle.

``CLP1_LIMIT`` (12 bits, reset 0) sets the CLP1 threshold. At 0 no cell is refused for CLP,
and above 2,048 every cell with CLP set is refused.

Resets
------

Each raw reset is active low and enters through a ``pwe_sync`` (two flops). Internal resets
are synchronous and active high. Every flop has a synchronous reset or none, because the
kit's scan flop has no asynchronous reset. A clock gate's enable includes its reset, so a
gated register sees its reset edge.

=====================  ==========  ============================================================
internal reset         clock       source and scope
=====================  ==========  ============================================================
``core_rst``           core_clk    ``core_rst_n``. Intake, engines, crossbars, banks, buffer
                                   manager, builder, counters, thresholds, time base.
``fabric_rst_core``    core_clk    ``hresetn``. Core half of the AHB crossing, staging register.
``fabric_rst``         hclk        ``hresetn``. AHB slave.
=====================  ==========  ============================================================

After a core reset every engine clears all its context rows, its four macros in parallel
(256 cycles). Static words become zero (``MODE_OFF``) and state words zero except
``seq = 1``. ``init_done`` rises when all engines are done, and ``cell_ready`` stays low
until then.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 8 ``core_clk`` cycles. The synchronizer delays the
reset by two cycles and can shorten it by one, and while it is asserted every pipeline that
has no reset on its data must drain, the deepest being the five-stage bank read path. So
``8 >= 1 + 5`` with two cycles of margin.

``hresetn`` must be low for at least 32 ``hclk`` cycles, which is 64 ns or more with ``hclk``
at 2.0 ns or slower. The core half of the crossing is then held in reset for at least
``64 / 0.678 - 1 = 93`` core cycles. That
covers the longest context access an engine can hold (we allow 64 core cycles against the 40
of the issue rules), so an answer from before the reset has come and gone before the core
half can take a new request. It also covers the ``xack`` return on ``hclk`` (3 core cycles
and 2 ``hclk`` cycles).

``hresetn`` is released synchronously to ``hclk`` by the fabric. The slave reads the raw pin
as well. It captures an address phase whenever the pin is high, and holds ``hreadyout`` low
in that data phase until its synchronized reset is released and it has served the access. An
access in the first ``hclk`` cycle after ``hresetn`` rises is therefore served, not lost.

One domain alone
~~~~~~~~~~~~~~~~

A core reset alone returns the intake pool, the engines (tables cleared), the crossbars, the
buffer manager (free count back to 2,048, fresh counter restarted), the builder (queue
emptied), the counters, the threshold and the time base to their reset values. Packets in
flight are lost, and ``pkt_valid`` falls when the synchronized reset reaches the builder,
in the middle of a packet if one is being sent. The fabric side and the crossing's core
half are untouched. While ``core_rst`` is high or ``init_done`` low, the core half answers
every request at once with an error, so the slave gives ERROR and no access waits on a core
in reset.

A fabric reset alone resets the AHB slave, the crossing's core half and the staging
register. Traffic continues. An access already with an engine completes there (a commit
takes effect) and its answer is dropped.

Clocks
------

==============  ============  =============  ============================================
clock           func          shift          loads
==============  ============  =============  ============================================
``core_clk``    678 ps        10 ns          every core flop and the 36 SRAM clock gates
``hclk``        2.0 ns        10 ns          AHB slave and its synchronizers
==============  ============  =============  ============================================

The two clocks are asynchronous. They meet only at the crossing and the resets, and every
path between them ends in a ``pwe_sync`` or in a word held stable while its synchronized
handshake is up. The held words are bounded by the capturing clock's period (678 ps into
the core, 2 ns into ``hclk``), because the receiver takes them two edges after the handshake
at the earliest.

Every register group with a load enable is clock gated through ``pwe_clock_gate`` (the kit
ICG with its ``SE`` pin as test enable).

From revision 0x50570101 in release 1.3, each SRAM is clocked through a ``pwe_clock_gate``
of its own in its wrapper. The gate stands beside the macro's clock pin and its clock input
joins the register clock tree, so a macro and the registers around it see about the same
insertion delay and the budgets below hold without a separate macro tree. The 16 context
memories are the exception: each gate hangs two tree levels above its leaf, so that its
memory is clocked about one buffer ahead of the registers (section "Area and power").
Every macro input needs 50 ps of hold at every corner, by the kit's typical view (section
"Memory views").

=====================  ==========================  ==========================================
memory                 gate enable, func           scan shift
=====================  ==========================  ==========================================
every memory           the memory's ``ce``         gate open (``SE``), ``ce_in`` low, macro idle
=====================  ==========================  ==========================================

The gate's latch takes the enable while the clock is low and passes the next rising edge,
so the memory sees an edge in exactly the cycles in which it saw ``ce`` high before, and
``ce_in`` still carries the access. No macro pin needs an edge outside an access: the kit's
memories hold their output after a clock without a read, which the bank's output mask
already ignores, and their views state no other condition on the clock.

In release 1.3 a bank also kept its clock through reset and the table clear, and for the
seven cycles after each write, only because the testbench's bank model counted its own clock
edges as core cycles when it checked that no slot is read within eight cycles of its write.
From release 1.4 the model takes the core cycle of each edge from the simulation time and
the bench's core clock period (``+period_ns``, which every bench run is given), and a bench
without that period is told once that no read is judged. Each bank's gate is then enabled by
its access alone. On the workload the banks are clocked in 3.70% of the cycles, their
accesses, against 10.64%, and their clock pins draw an estimated 2.35 mW by the access
counts against 6.76 mW (run watch-3).

Scan
----

Scan is full, with 18 chains within one clock domain: chains 0 to 15 on ``core_clk`` and
chains 16 and 17 on ``hclk``. The chains are first stitched by location after the first
global placement, and ordered again along the clock tree once it is built (section "Area
and power"), so that neighbours in a chain hang from one leaf. Every chain ends on a flop
that is known after reset, never on a synchronizer's first stage or a flop that drives a
port. The RTL drives ``scan_out`` low until the chains are stitched. ``scan_en`` drives the
test enable of every clock gate, the memories' gates included, and holds every SRAM's
``ce`` low (``ce_in = ce & ~test_en`` in the wrappers), so the macros are clocked but stay
idle during shift. In the first functional cycle after shift, each memory gate's latch has
taken its enable from the shifted-in registers in the low phase before the capture edge,
as ``ce_in`` does, so capture sees the same access with or without the gates. Both clocks
shift at 10 ns.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

Macro areas come from the kit's abstracts. Placed, each macro's width is rounded up to the
0.048 um macro grid.

======================  ==================  ===========  ======  ===========  ============
macro                   size (um)           area (um2)   count   total (um2)  placed width
======================  ==================  ===========  ======  ===========  ============
``fakeram7_256x256``    33.25 x 84.00       2,793.0      16      44,688.0     33.264
``fakeram_256x128``     16.72 x 84.00       1,404.5      16      22,471.7     16.752
``fakeram7_2048x39``    20.33 x 166.60      3,387.0      2       6,774.0      20.352
``fakeram_256x64``      16.72 x 42.00       702.2        2       1,404.5      16.752
macros                                                   36      75,338.1
standard cells          synthesized                              15,555
======================  ==================  ===========  ======  ===========  ============

The cell figure is the synthesized area at RTL freeze (run synth-2, eight engines), when the
outline was fixed. At 56% utilization of cells and macros together the core needs
``90,893 / 0.56 = 162,309`` um2. At 1.7 to 1 with the long edge south, and rounded up to
whole rows (0.27 um) in height and whole sites (0.054 um) in width, that is a core of
525.042 x 309.150 um (162,317 um2). The die adds 2.16 um on each edge and has no ring, so
it is 529.362 x 313.470 um (165,939 um2).

Until the freeze the floorplan computed the core from the netlist. The frozen size is now
held in the layout settings (``core_frozen``). The core is never made shorter than the stack
of regions below (299.2 um), so a smaller netlist keeps the utilization and gives up some of
the aspect ratio.

Regions
~~~~~~~

From south to north the core holds the south band (24 um), the engine row (84 um), the lower
bank row (84 um), a channel (15 um) and the upper bank row (84 um). With four 2 um halos
and each row rounded to the macro grid the stack needs 299.2 um of the 309.15 um core. The
engine row stands on the south band and the bank rows hang from the top edge, so the
spare 10 um lies between the engine row and the lower bank row.

============================  ===================  =============================================
region                        y (um, die)          contents
============================  ===================  =============================================
south band                    2.16 to 26.16        intake pin registers (west), builder output
                                                   stage (east), dispatch bus
engine row                    28.176 to 112.176    context memory pairs, queue memories
lower bank row                126.240 to 210.240   banks with ``b[2] = 0``
channel                       210.240 to 225.264   no cells outside the spine
upper bank row                225.264 to 309.264   banks with ``b[2] = 1``
spine, free list and link     28.176 to 194.776    buffer manager between the two memories
============================  ===================  =============================================

Each half has 225.5 um between the core's west edge plus the 2 um halo (x = 4.176) and the
spine (x = 229.672). The spine is 70 um wide on the centre line.

- South band: the intake's pin registers under the cell bus pins west of the centre line,
  and the builder's output stage under the packet bus pins east of it. The dispatch bus runs
  along the band to the engines.
- Engine row: engines 0 to 3 west of the spine and 4 to 7 east, engines 0 and 7 outermost.
  The floorplan counts the engines in the netlist, and the sixteen context memories always
  stand as eight facing pairs, four on each side. At eight engines a pair is one engine's
  state and static memory, with the engine's logic in the pair channel between them. Eight
  context memories (134.0 um), the queue memory (16.8 um), four back-to-back gaps of 0.48 um
  and the halo at the spine take 154.7 um of a half. The remaining 70.8 um is shared among
  the four pair channels, 17.664 um each on the grid. A channel must not fall under 12 um.
  Pairs stand back to back, 0.48 um apart, because the memories' M4 obstructions reach
  their edges.
- Descriptor queue: the two ``256x64`` memories stand on the engine row beside the foot of
  the spine, one in each half, back to back with the innermost engine and facing the spine.
- Spine: the free list and link memories stand 2 um in from each spine edge and face each
  other across a 25.2 um channel that holds the buffer manager. They rise from the engine
  row to 194.8 um, below the channel between the bank rows, where the row returns and the
  upper row's commands enter the spine. The bank scheduler, both half write buses, the row
  registers and the builder's data register sit around them.
- Bank array: a pair is 33.264 + 20.016 + 33.264 um, and the two pairs of a half row are
  20.016 um apart, so a half row takes 193.1 um from x = 4.176. That leaves 32.4 um between
  the inner pair and the spine. Pair channels hold the command fan-out and the pair read
  registers. Bank ``b`` stands by the bits given in section "Slots and descriptors".
- Channel between the bank rows: a placement blockage and no rows outside the spine, so M2,
  M4 and M6 stay free for the row returns and the upper row's commands. Inside the spine the
  rows continue and hold the row registers.
- West edge: the AHB-Lite slave and the crossing, placed near their pins.

Every macro has its pins on M4 at its west edge, so ``MY`` faces east and ``R0`` faces west.
The context memories face their engine's channel and the free list and link memories face
the buffer manager, because the context loop and the chain walk are the latency loops.
Macros are placed on the 0.048 um grid (the M4 and M5 pitch), which puts their pins on the M4
tracks, and are fixed. The rows are cut 2 um around each macro, and the memory grid's halo
is 1 um, so the core straps still reach the rails along a macro's edge.

Wires and tracks
~~~~~~~~~~~~~~~~

Signals route on M2 to M7. M1 carries the rails and the cells' pins, and M8 and M9 carry only
the grid. Over a macro only M5, M6 and M7 are free, so a horizontal wire over a macro row has
M6 alone (``84 / 0.064 = 1,312`` tracks before the straps). Vertical wires have M5 and M7 over
macros and M3, M5 and M7 in channels. The pitches are 0.036 um (M2, M3), 0.048 um (M4, M5)
and 0.064 um (M6, M7).

Per half the array needs the write bus (256), two row returns (512) and the bank commands
(8 banks x 11 = 88), 856 wires, about 880 with select and spare wires. The track counts below
take off the supply straps (about 14% of M5 and M6 and 6% of M7, with the grid of section
"Power grid").

.. list-table::
   :header-rows: 1
   :widths: 34 34 12 8

   * - cut
     - wires
     - free tracks
     - use
   * - spine edge across the bank array (185 um, M4 and M6, no macro on the line)
     - 856 a half: write bus 256, two row returns 512, bank commands 88
     - 6,540
     - 13%
   * - across an inner bank pair, one row (84 um of macro, M6 only)
     - 556: write bus 256, outer pair return 256, commands 44
     - 1,220
     - 46%
   * - across the spine at the free list and link memories (70 um, M5 and M7, M3 in the
       channel)
     - 1,712: four row returns 1,024, two write buses 512, commands 176
     - 2,970
     - 58%
   * - spine edge across the engine row and south band (114 um, M4 and M6)
     - about 2,560 a half: four engines' write rows, links, slots, descriptors and context
       access
     - 4,000
     - 64%
   * - the wires of engines 0 to 2 across engine 3, and of 5 to 7 across engine 4 (M6 over
       the memories, M4 and M6 below and above)
     - about 1,920
     - 2,310
     - 83%

The innermost engines' cut is the fullest, because at eight engines the engine row carries
twice the wires of four engines into the spine. The spine trunk comes next, so nothing else
runs vertically through the spine. The row returns and the upper row's commands cross the
channel between the bank rows and enter the spine above the free list and link memories.
The farthest bank's return is about 370 um (20 um to its pair register, 130 um to the row
register and 220 um to the builder data register), split by those registers.

Global routing holds back half of M2, 30% of M3 and 10% of M4 to M7 for the detailed router.
In run grid-2 the first global route ended with 4 gcell edges over that reserve, and the
reroute after timing repair with 18, none of them short of tracks. Most of the 18 lie in the
south band at and east of the spine's foot, where the builder's output stage meets the
packet bus pins, and the rest in the strip between the engine row and the lower bank row.

Clock tree
~~~~~~~~~~

Each clock has one tree from its west pin, routed on M4 to M7 and built from SLVT buffers (x8
to x16f, an x24 at the root). The constraints hold the clock-path slew to 60 ps at every
corner, and we build the tree to 55 ps at the slow corner, because a gated trunk on a long
wire otherwise reaches about 87 ps there (run route-3). The tree builder aims at 25 ps of
skew, under the 30 ps by which a port register may stray from the mean arrival that the port
budgets count from.

The memories' clock gates are ordinary sinks of the register tree, each with a buffer of
its own after it, and each context memory's gate is then moved two levels above its leaf
(section "Clocks"). Wide
clock gates are copied, so that each copy drives a smaller subtree, but a gate still stands
about 200 ps ahead of its registers at the slow corner (run grid-2), which every enable path
pays for. The insertion delay of each clock by corner is given in the integration notes,
section "Clocks".

Power grid
~~~~~~~~~~

The static drop must stay within 3% of 0.7 V (21 mV) on each rail. It is analysed at the
typical corner with the activity of the workload run, with each ``256x256`` and ``2048x39``
memory drawing 3.0 mW and each ``256x128`` and ``256x64`` memory 1.5 mW on top of its
Liberty power.

The chip feeds the block from flip-chip bumps: 16 um pads, VDD and VSS each on a 50 um pitch,
with the VSS lattice half a pitch from the VDD lattice in both axes. We take the first VDD
bump half a pitch in from the die's lower left corner, so VDD pads are centred at
(25 + 50i, 25 + 50j) um and VSS pads at (50i, 50j) um in die coordinates. Each pad feeds the
M9 straps of its net that it covers. ``scripts/make_bumps.py`` computes these feed points
from the core size and the M9 straps and writes them into the sign-off settings, where the
drop analysis takes them as its sources. ``make bumps`` writes them again and fails if they
changed.

Rails on M1 and M2 follow the rows and join the straps in the table. Each memory's M4 supply
pins are picked up by M5 straps over it.

=========================  ==========  ===========  ==========
straps                     width (um)  pitch (um)   direction
=========================  ==========  ===========  ==========
M5                         0.12        5.4          vertical
M6                         0.288       5.4          horizontal
M7                         0.544       21.6         vertical
M8                         1.6         6.25         horizontal
M9                         1.6         6.25         vertical
M5 over each memory        0.12        2.7          vertical
=========================  ==========  ===========  ==========

The pitch is that of one net, and the other net's strap lies half a pitch away. At a 6.25 um
M9 pitch every pad covers two or three straps of its net wherever the lattice falls. M8 and
M9 carry no signal, and 1.6 um stays below the width that needs two cuts a via (1.805 um) and
the widest wire of the rules (2 um). The M6 to M7 vias use a cut pitch of 0.078 um and the M8
to M9 vias 0.114 um, for the via spacing rules.

The first grid had M5 and M6 at 10.8 um and M8 and M9 at 25 um, with memory straps at 5.4 um.
Fed at the bumps it dropped 6.5% on both rails (run route-6). The worst pins were leaf clock
buffers (x16f) at the ends of the engine row's channels, then 13.7 um wide, where one M5
strap of each net left rails running up to 10 um to the buffer. The small queue memories,
which draw an estimated 5.6 mW each, came next. The denser M5 and M6 shorten the rail ends
and feed the memories, and the denser M8 and M9 spread each bump's current over more straps.
The figures below are the flow's drop estimate (``make ir_estimate``), which does not
replace the sign-off analysis.

==========================================  ========  ===============  ===============
grid                                        run       VDD              VSS
==========================================  ========  ===============  ===============
M5 and M6 at 10.8 um, M8 and M9 at 25 um    route-6   6.46% (45.2 mV)  6.55% (45.9 mV)
M5 and M6 at 5.4 um, M8 and M9 at 12.5 um   grid-1    2.25% (15.8 mV)  2.93% (20.5 mV)
M5 and M6 at 5.4 um, M8 and M9 at 6.25 um   grid-2    1.65% (11.5 mV)  1.54% (10.8 mV)
==========================================  ========  ===============  ===============

The straps now take about 14% of the M5 and M6 tracks, against 7% before. The sign-off drop
of the final grid is given in the integration notes, section "Power".

Timing budgets
~~~~~~~~~~~~~~

A core stage has ``678 - 20 = 658`` ps. We plan with a flop clock-to-Q of 50 ps and setup of
25 ps at SS, and an SRAM clock-to-output of 218 ps in the typical view, 240 ps with the 10%
derate on macros, with 50 ps of SRAM setup.

=============================  ==================================  ========  ==========  =============
stage                          path                                fixed     left (ps)   longest wire
=============================  ==================================  ========  ==========  =============
bank edge 0 to 1               request, arbitration, command       75        583         50 um
                               and write select
bank edge 1 to 2               command and write bus to the SRAM   100       558         350 um
bank edge 2 to 3               SRAM, select AND, pair OR           265       393         20 um
bank edge 3 to 4               pair register, AND-OR chain         75        583         130 um
bank edge 4 to 5               row register, 4:1                   75        583         220 um
context read                   issue register to the SRAM          100       558         40 um
context capture                SRAM, 2:1 macro select              265       393         20 um
context update (each of 2)     CRC advance (five XOR2 levels),     75        583         local
                               counts, close decision
context write-back             state register to the SRAM          100       558         40 um
cell bus in                    270 ps input delay                  295       363         south band
``cell_ready`` out             305 ps output delay                 355       303         south band
packet bus out                 305 ps output delay                 355       303         south band
``pkt_ready`` in               340 ps input delay                  365       293         south band
AHB in, on hclk                900 ps of 1,980 ps                  925       1,055       west edge
AHB out, on hclk               900 ps of 1,980 ps                  950       1,030       west edge
=============================  ==================================  ========  ==========  =============

The tightest stages are the wire-limited bank command (558 ps for 350 um, 1.6 ps per um) and
the SRAM capture stages (393 ps). Routed slack for each bank's read path is measured after
routing at SS with no multicycle or false path on those paths, and is given for each bank in
the floorplan note, section "Bank placement".

Memory views
~~~~~~~~~~~~

The kit gives each of the four memories a single Liberty view, at typical conditions (0.7 V,
25 C, operating conditions ``tt_1.0_25.0``). It has a clock-to-output of 218 ps and 50 ps of
setup and hold whatever the slew and load, and charges 1.345 pJ on each clock edge. The flow
and sign-off read that view at SS, TT and FF alike. The constraints derate the memories'
delays by 10% (1.10 late, 0.90 early) against the 5% of the standard cells, and do not derate
their setup and hold.

The kit's scan flop (``SDFHx1_ASAP7_75t_R``) is 1.47 times slower at SS than at TT, and at
FF takes 0.72 of its TT delay, in clock to ``QN`` at a 20 ps clock slew and 1.44 fF, rise and
fall together. A real memory that slowed as much would lose about 80 ps more at SS than the
derate allows (218 ps x 0.37), so the margins of the paths into and out of the memories may
be much smaller on real memories than on these views. The views' power is an abstract
figure too, not a compiled memory's. Every figure that depends on the memories' timing or
power is therefore an estimate, and the documents mark it so: setup and hold slack where
memory paths are among those timed, the bank read slack and the memory stages' slacks, the
block's power and the drop, which takes that power. The integration notes ask the chip to
time these paths again, and recompute the power, with the real memories' views at each
corner.

Spare cells
-----------

From release 1.4 the block carries spare cells, so that a fault found after tape-out can be
mended by a change in the metal layers alone, and a revision that such a change can set
(section "Revision ties" below). ECO 1, the one functional change this block has needed,
added 17 cells and removed one, all in the control and status unit, and a patch of that
size is what the spares are sized for.

Each cluster holds the cells below, side by side in one row, 5.346 um wide. They are RVT,
the lowest leakage of the kit's three threshold voltages.

=============  =========================  =====  ==========
role           cell                       count  area (um2)
=============  =========================  =====  ==========
inverter       ``INVx2_ASAP7_75t_R``      2      0.117
buffer         ``BUFx4f_ASAP7_75t_R``     1      0.117
NAND           ``NAND2x1_ASAP7_75t_R``    2      0.175
NOR            ``NOR2x1_ASAP7_75t_R``     2      0.175
AOI            ``AOI21x1_ASAP7_75t_R``    1      0.117
OAI            ``OAI21x1_ASAP7_75t_R``    1      0.117
XOR            ``XOR2x1_ASAP7_75t_R``     1      0.175
scan flop      ``SDFHx1_ASAP7_75t_R``     1      0.365
tie low        ``TIELOx1_ASAP7_75t_R``    1      0.044
tie high       ``TIEHIx1_ASAP7_75t_R``    1      0.044
cluster                                   13     1.443
=============  =========================  =====  ==========

The buffer drives 100 um of wire: by the kit's wire estimate that is 17 fF and 3.2 kOhm,
and at SS the BUFx4f gives about 72 ps of transition at its pin and 80 ps to the far end,
which a data path at this clock can take. The cluster has 10 gates and one flop.

Reach
~~~~~

Every standard cell of the function must have a cluster within 50 um, straight line, centre
to centre, and from every cell two clusters must lie within 100 um, so that a patch of 20
gates and 2 flops finds its cells anywhere, in the engine row, in the spine and in the
south band under either bus alike. The spare stage places for 45 um and 95 um, since a
cell centre lies within 2.9 um of one of the stage's sample points (every 5 um along every
tenth row) and the later stages move cells by a few um. The floorplan check measures both
on the placed and the final layout.

The clusters start on a square lattice of pitch ``45 x sqrt(2) = 63.6`` um: 9 columns and 5
rows over the 525.042 x 309.150 um core, 58.3 x 61.8 um a lattice cell, whose corners are
42.5 um from its centre. Each lattice point takes the legal place nearest to it in the
rows. A point with no free row within half a pitch, inside a memory, is dropped. The stage
then adds a cluster at the legal place nearest to each sample point that is farther than
45 um from every cluster or has fewer than two clusters within 95 um. The regions are found
from the rows that the floorplan left and from the fixed cells in them, with no coordinate
typed in.

On the release layout the lattice gave 45 clusters and the cover added 3, 48 clusters and
624 cells in all, with every sample point within 44.3 um of a cluster and at least two
clusters within 95 um (spare stage report). Every cell of the function has a cluster within
46.0 um and at least 30 gates and 3 flops within 100 um (floorplan check, run spares-6).

Connections
~~~~~~~~~~~

- Inputs: every input of a cluster's cells but the flop's clock is tied to the cluster's
  tie-low cell, 22 pins on about 6 um of wire. A constant net has no transition to time, and
  the kit's Liberty sets no capacitance or fanout limit on the tie cells.
- Outputs: every output stays open, the tie-high cell's too. A patch cuts an input from the
  tie net and wires the output where it is needed.
- Flop clock: the spare stage ties the flop's ``CLK`` with its other inputs, and the tree
  stage moves it, once the tree is built, to the clock net of the nearest register, gated
  or not. The timer then sees no unclocked register, which sign-off's constraint check
  requires, and the net takes one clock pin and a few um of wire more. A patch that needs
  another clock, free-running or behind another gate, moves the pin to a net of that clock
  nearby. On run spares-6, 39 of the 48 hang behind a register group's clock gate. The data
  inputs are constant, so the flops add no hold repair. Taken into the
  tree as sinks before it was built, the 48 flops in sink-free places changed the tree and
  the layouts needed 4,300 to 5,000 hold buffers, and hung on the nearest leaf of the
  ungated tree they took wires of up to 120 um and 92 ps of slew (runs spares-2 to
  spares-4). ECO 3's layout moves a flop whose nearest register's net reads over 50 ps on
  placement estimates to the next nearest net that stays under it, since one flop 79 um
  from every register took a gated net to 65.3 ps at SS (run layout-3).
- Scan: the spare flops are not in the chains. ``SE`` and ``SI`` are tied low, so the
  chains and their lengths are as without them. A flop that a patch puts to use is not
  scanned unless the patch also threads it into a chain (``SI`` from a neighbour's ``QN``,
  ``SE`` on ``scan_en``), and the patch's record has to say which it did.
- Protection: the spare stage places the cells LOCKED and marks them do-not-touch, so that no
  later stage sizes, moves or removes them, and their names start with ``spare_``.

Revision ties
~~~~~~~~~~~~~

Each of the 32 bits of ``ID`` comes from a tie cell of its own in ``pwe_tie``, instantiated
in ``pwe_csr`` as ``g_revision[b].u_revision_tie``. Synthesis keeps the cells, since they
are instances, and ``ID`` reads ``{32{id_hit}} & revision`` as before. The spare stage
places each tie where global placement put it, with a spare tie of the other value
(``spare_revision_b``) abutting it, and locks both. A change in the metal layers alone sets
bit ``b`` by moving its net from the tie's output pin to the spare's. The map, reset and read
value of ``ID`` are unchanged: the ties are constants from power-up, so every read of ``ID``
that the control port serves returns the revision (0x50570104 in release 1.7, whose ties
hold that value from the RTL with no bit moved to a spare). A read while the tables clear
after a core reset gets an ERROR response, as before (review finding DR-4).

Cost
~~~~

The 656 spare cells (48 clusters and 32 revision spares) take 70.7 um2, 0.34% of the
20,687 um2 of standard cells, and draw 0.021 mW at TT on the workload, the spare flops'
clock pins with it, with under 0.5 uW of leakage (sign-off's instance power by
``scripts/layout_cells.py``, run signoff-9). The revision ties take 1.4 um2.

Area and power
--------------

Release 1.1's layout holds 145,350 standard cells (22,797 um2) against 93,604 synthesized,
and its cells draw 40.2 mW of an estimated 269.2 mW at TT on the workload (run cells-1). The
function of 1.2 is 1.1's, so every saving must come from what the layout adds. The tables
below give each cause as measured on 1.1, the fix at that cause, and our estimate for the
first 1.2 layout. The trial runs area-0 to area-4 each changed one or two things in the 1.1 flow,
with the 1.2 netlist, run area-0 being that flow unchanged.

================================  =======  ========  =====  ========================================
cause on release 1.1              cells    um2       mW     seen in
================================  =======  ========  =====  ========================================
hold buffers on scan links         16,928   1,392     0.32  neighbours on different leaves and gates
other hold buffers                  6,770     558     0.54  memory inputs, then register D pins
setup rebuffering                  23,873   1,831     6.11  kept from timing-driven global placement
electrical repair                   1,402     153     0.59  scan_en, reset and crossbar selects
clock tree buffers                  2,717     559    13.82  30,061 flop clock pins
clock gate copies                     874     255     1.01  copies nearer the registers
================================  =======  ========  =====  ========================================

Scan links
~~~~~~~~~~

The chains were stitched by location before the tree existed. Of the 30,043 links 18,042
join flops that share neither a leaf nor a clock gate, with a mean uncommon tree depth of 5
cells on each side. The tree is balanced, but the 5% derates act on that uncommon part, and
at FF the link sees 13.8 ps of skew on average and up to 43.5 ps, against about 10 ps of hold
that a link has with no skew at all (clock to QN 25 ps, SI hold 7.5 ps, uncertainty 8 ps).
11,858 of these links carry hold buffers, against 63 of the 10,501 links inside one leaf.

We order the chains again right after clock tree synthesis, before its repairs. A
depth-first walk of each clock tree gives the domain's flops leaf by leaf, leaves by parent
and gates' subtrees together, and the order is cut into the domain's chains at equal
counts. Each chain still ends on a flop known after reset. Lockup latches do not pay here:
the chains stay in one domain, only links between far subtrees keep skew, and those come to
about a hundred after the reorder, each needing about one small buffer. Run area-4 took the
hold buffers on scan links from 17,805 to 144, for 42 mm more scan wire.

Other hold buffers
~~~~~~~~~~~~~~~~~~

On 1.1, 1,960 hold buffers end at memory pins and 2,744 at inverters that feed memory pins,
about 4,700 in all, and 1,760 end at register D pins. A memory input needs 50 ps of hold,
against about 25 ps of clock to output from a register at FF. Every stage repaired hold with
10 ps in hand on the flow's own wires, because the router's extraction reads the memories'
write data pins up to 7.2 ps better than sign-off (run correlation-1). Three changes act
here:

- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the flow barred with
  the other fractional drives. Run area-3 kept the count and took the hold cells' area from
  2,157 to 1,559 um2.
- The margin stays where the extraction is known to be optimistic. The flow repairs every
  end to 5 ps of hold, and gives the memory clock pins 11 ps of hold uncertainty against the
  constraints' 8 ps, so that 8 ps stays in hand there. Sign-off's target is zero.
- The context memories are clocked early. On the combined layout of run area-5, 1,768 of
  the memories' hold cells stood on the data pins of the 16 context memories, which each
  engine writes from registers a few um away, while those pins had an estimated 123 ps or
  more of setup at SS. After clock tree synthesis each context memory gets a clock buffer of
  its own beside its clock pin, fed from the tree net two levels above its leaf, so that it
  leads its registers by about one buffer (run area-12). The context write paths pay for it
  in setup and the context read gains it. Feeding the pins from the upper net directly put
  up to 24 tree pins over the clock-path slew limit (runs area-10 and area-11), and three
  levels put three (run area-13).

Setup rebuffering
~~~~~~~~~~~~~~~~~

All 23,873 rebuffer cells come from placement, 16,465 of them inverters in pairs. The
timing-driven global placement buffers and sizes twice while the cells spread, and it kept
those changes (1,793 um2 by its log), before legalization and with ideal clocks. Nets over
100 um carry 64% of the cells, and ``scan_en`` alone took 2,254. Global placement now keeps
none of its repairs, and repair_design and the setup repair after it buffer the placed
netlist. Run area-1 took the rebuffering and electrical repair from 23,550 cells and
1,775 um2 to 15,840 cells and 1,426 um2, and the SLVT share from 19.3% to 11.9%, but setup
at the end of the flow fell from +25.7 to +3.5 ps.

Clock tree and gates
~~~~~~~~~~~~~~~~~~~~

The core clock's tree is 12 to 15 cells deep with 417 to 437 ps of insertion at SS, and
nearly all of its 13.8 mW is the leaf nets and the clock pins of 30,061 flops, which do not
change. Trials of the tree builder on one placement (runs cts-5 to cts-8) found no
better tree:

=================================  =======  =====  ==========  =========  =========
tree                               buffers  gates  latency ps  cells um2  setup ps
=================================  =======  =====  ==========  =========  =========
release 1.1 settings, gate copies  2,604    1,026  417 to 437  834        -112
no gate copies                     3,187    178    402 to 421  714        -269
x4 to x12 buffers                  3,813    661    430 to 448  756        not timed
sink clusters of 30 within 40 um   2,983    1,057  416 to 431  902        -269
=================================  =======  =====  ==========  =========  =========

Setup is the worst slack before any repair. Without copies the gates stand 193 ps ahead of
their registers, and the tree's own power estimate fell by 6%, but the enable paths lost
over 150 ps. We keep the tree and its copies for the first 1.2 layout.

Estimate
~~~~~~~~

The first estimate added up the trials' class figures, and the review (finding A2-2) showed
that it counted savings twice. Taken from each trial's net figures, in the order the changes
apply, it came to about 20,900 um2 of cells, 7,700 hold buffers and 25,900 buffers and
inverters added by the layout, so the area goal and both bars were projected misses, and
power (37.2 mW of cells against the 35.0 mW that the goal leaves) rested on no workload run.

The combined layouts then measured as follows, with the flow's own setup and hold and, where
run, sign-off's power on the workload. Power, setup and hold are estimates on the memory
views (section "Memory views").

=========================  =========  =========  =========  =========  ===========
figure                     1.1        area-5     area-12    goal       bar
=========================  =========  =========  =========  =========  ===========
standard cells             145,350    120,930    119,343
cell area (um2)            22,797     20,681     20,576     20,000
hold buffers               23,698     5,750      3,982                 4,000
buffers and inverters      50,796     25,921     24,338                25,000
added by the layout
power at TT (mW)           269.2      267.3      267.3      264
setup at SS, flow (ps)     8.4        8.0        7.7
hold at FF, flow (ps)      10.2       7.2        8.1
=========================  =========  =========  =========  =========  ===========

Run area-5 is every change above but the early context clocks, with 16 ps at the memory
clock pins. The 1.1 counts of added buffers and inverters are taken against the netlist
that 1.1 was built from. Sign-off read area-12 at an estimated +9.1 ps of setup, so the ECO
stage now aims at 12 ps, which cost no area (run area-18), and the release layout reads an
estimated +14.5 ps at sign-off (run signoff-4). The goals on cell area and power stay open,
with their causes, in ``tb/pending``: the flops and the synthesized logic are 86% of the
cell area, and the flops and the tree's leaves draw 25.8 of the cells' 38.2 mW. The trees
that drew less broke the clock-path slew limit (runs area-17 and area-20).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Release 1.3 gates each memory's clock. The kit's four memory views charge 1.345 pJ on each
rising and each falling edge of ``clk``, with no condition on ``ce_in``, so a memory draws
``2 x 1.345 pJ x 1.475 GHz = 3.97`` mW whether it is accessed or not. On release 1.2 that
was 142.8 mW of the 148.1 mW that sign-off gave the memories' views on the workload (run
release-1.2), with 4.6 mW of leakage and 0.6 mW on the other pins. Compiled memories
usually charge little for a cycle without ``ce``, so on them the saving would be far
smaller than on these views. The 81 mW that sign-off adds as the specification's memory
power does not depend on activity and stays. Every power figure of this section rests on
these views and is an estimate (section "Memory views").

The access rates come from counters bound into the wrappers on the bench's workload run
(``make memory_access``, run access-1), over all 40,350 cycles of the run, reset and table
clear included, as sign-off's power takes them.

===============  =====  ========  ============  ============  ===========
memory           count  access    clocked       clock power   ungated
                        (cycles)  (cycles)      (mW)          (mW)
===============  =====  ========  ============  ============  ===========
context static   8      6.52%     6.52%         2.07          31.74
context state    8      8.35%     8.35%         2.65          31.74
bank             16     3.70%     10.64%        6.76          63.48
free list        1      24.75%    24.75%        0.98          3.97
link             1      25.98%    25.98%        1.03          3.97
queue            2      3.81%     3.81%         0.30          7.94
all              36     6.57%     9.66%         13.79         142.84
===============  =====  ========  ============  ============  ===========

The banks are clocked nearly three times as often as they are accessed, for the window
after each write (section "Clocks"), which costs 4.4 mW of the estimate. No memory is
accessed in every cycle. The free list and link memories, the busiest, see a cell's pop,
push, link write and chain read.

The estimate for the workload at TT takes release 1.2's figures and changes only the
memories' clock pins and what the gates themselves add:

==========================================  ===========  ===========
class                                       1.2 (mW)     1.3 (mW)
==========================================  ===========  ===========
memories' views, clock pins                 142.84       13.79
memories' views, leakage and other pins     5.23         5.23
memories, the specification's figure        81.00        81.00
standard cells                              38.24        37.8
block                                       267.30       137.8
==========================================  ===========  ===========

The cells lose most of the 0.65 mW that the memories' clock pins (25 fF each) drew from
the leaf nets, and the 36 gates and the banks' 48 window flops add about 0.1 mW. The goal
on power is this estimate plus 10 mW, 147.8 mW. The estimate was made before the first
layout, and it does not count the buffer that the tree builder puts after each gate, which
switches only with its memory's clock, nor the deeper tree that came with the gates (below).
Sign-off read 137.3 mW on the first full layout (run signoff-6): the memories' views 18.7 mW
and the standard cells 37.6 mW, the 36 buffers after the gates 0.11 mW of it. The release
layout, with the buffers ahead of 11 context gates (below), reads 137.2 mW, the standard
cells 37.5 mW (run signoff-7).

Each gate is held beside its memory's clock pin through global placement, 3 um outside the
macro's halo, so that its enable logic is placed near it and the gated net stays a few um
long. The tree builder takes the gates as sinks, puts a BUFx16f after each and balances the
tree against those branches. The 16 context gates are then moved two levels up the tree,
which takes over the early clocking of release 1.2's context buffers. From release 1.4 the
two context gates of an engine share a new BUFx16f, fed from the ungated tree three levels
above their leaf, at the net of that depth whose driver is nearest, and placed halfway
between that driver and the gates. While the buffer's input or a gate's clock pin is over
55 ps of slew, the tree stage feeds the worst buffer from the nearest net one level lower,
and at last puts its gates back on their leaves. Release 1.3 moved each gate up its own
branch, and on the first layouts with spare cells the branches to the outer engines ran
100 um and more and a gate's clock pin read 103 ps (runs spares-1 to spares-4). Runs gate-1 to gate-7 tried the
other ways: gates placed by their enable logic, gates hung on the ungated tree after it was
built, and a tree built with the memories off their gates. Only this one kept the memories
ahead of their registers, and it needs the fewest hold buffers, but it took the registers'
mean insertion delay at SS from 380 to 441 ps (clock report, run gate-4).

The moved gates land at different depths, and the earliest context memory gives the
hand-off views' shortest clock tree path (below). So a context memory that leads the core
clock registers' mean arrival by more than 27 ps early at FF or 57 ps late at SS, on the
tree stage's placement estimates, gets a buffer ahead of its gate's clock pin, up to three.
On release 1.3's layout 11 of the 16 got one (run signoff-7), which delays each by about
13 ps at FF and 20 ps at SS. With the shared buffers of release 1.4 every context memory
led by more, and all 16 got one to three, 32 in all (run signoff-9); the views' input hold
at FF went from 2.2 to 4.8 ps.

On run gate-4, timed by the flow at SS for setup and FF for hold, the memories and their
gates stand as follows (late arrivals at SS, against a register mean of 441 ps). The data
columns are estimates on the memory views.

==========  ===========  ==========  =========  =========  ==========  ==========  ==========
memory      clock pin    gate clock  enable     data in    data out    data in     enable
            (ps)         (ps)        setup ps   setup ps   setup ps    hold ps     hold ps
==========  ===========  ==========  =========  =========  ==========  ==========  ==========
context     394 to 431   343 to 378  92.4       107.8      185.8       18.3        137.9
bank        452 to 474   400 to 416  98.2       67.1       136.3       27.8        114.3
free list   464          412         92.7       31.6       254.0       20.8        138.0
link        470          404         58.1       20.6       302.5       36.5        157.5
queue       466 to 469   405 to 407  167.7      101.7      287.0       25.7        146.2
==========  ===========  ==========  =========  =========  ==========  ==========  ==========

A bank gate's enable is its command register's ``bank_ce`` from ``pwe_wxbar``, ORed with
the window register and ``init_done``, and its worst path starts at ``init_done``. The context enables come
through the engine's issue and write-back logic and the core reset, the link enable through
the OR of the eight engines' link requests and the chain grant, the free list's through its
grant and pop, and the queue's through the store and read logic. The link enable is the
tightest, at 58.1 ps. Every memory's gate clock comes 51 to 66 ps before its memory's, the
gate and its buffer, which the enables pay for. The bank read path's worst stage is an
estimated 98.9 ps (bank 1, from the macro to the pair register), against 72.5 ps on release
1.2, where the stage from the west lower row register to the builder was the worst. That
stage now has 108.9 ps, and the macro stages range from an estimated 98.9 to 200.3 ps
against 109.3 to 235.2 ps. The context loop, from the memory through the capture register,
has an estimated 185.8 ps. Hold at the memory inputs is at least an estimated 18.3 ps at FF
after repair, in both modes. The clock-path slew is at most 52.0 ps at SS, on the trunk, and
the moved context gates' pins read at most 54.9 ps on placement estimates. The estimated
drop falls with the power, since the grid and bumps are unchanged: 1.10% on VDD and 1.16% on
VSS at sign-off (run signoff-6), and 1.14% and 1.19% on the release layout, whose clock-path
slew is at most 53.0 ps at SS (run signoff-7).

The context memories' lead also gives the hand-off views their shortest clock tree path.
Without the buffers above it lay about 60 ps before the registers' mean arrival at SS, the
views' clock paths spread 98.5 ps against 60.8 ps in release 1.2, and, counted from that
path, the views' input hold missed the port budgets by up to 8.0 ps (run signoff-6, review
finding G-6). With them the earliest memory leads by 28.3 ps at FF on the routed layout, the
views' paths spread 84.9 ps at SS (358.2 to 443.1 ps at a sharp edge), and the views meet the
budgets with 2.2 ps of input hold at FF at worst (runs lead-3 and signoff-7). That margin
is small, since the leads move by up to 7 ps at FF between the estimates and the routed
layout (finding G-7). A smaller lead for all context memories (run gate-8) brought back the
hold buffers at their data pins, 4,583 against the bar of 4,000.

Throughput
----------

The input carries at most one cell every 4 core cycles, ``1.475 GHz / 4 = 368.75`` M cells
a second, or ``368.75 M x 53 x 8 = 156`` Gb/s of cells. Sixty-four OC-48 ports carry
``64 x 2,396.16 Mb/s / 424`` bits = 361.7 M cells a second at most, so the input rate has 2%
margin.

Every resource that each cell passes through must carry more than the input rate. One that
carries exactly that rate loses for good every cycle in which it has to wait, and the pool
then fills and ``cell_ready`` falls.

==============  =========================================  ==============================  ========
resource        need at full input                         capacity                        headroom
==============  =========================================  ==============================  ========
dispatch bus    one cell every 4 cycles                    one cell every 3 cycles         1.33
engine          one cell per 16 cycles, so that four       one per 8.3 (every cell on one  1.9
                engines carry the input                    engine, run dispatch-1)
write buses     two rows a cell, 0.5 rows a cycle          one row a cycle on each half    4
read path       0.5 rows a cycle                           one row a cycle                 2
buffer manager  a pop and a push on the FIFO macro, a      one access a cycle on each      2
                link write and a chain read on the link
                macro, 0.5 accesses a cycle on each
packet bus      two beats every 4 cycles (one-cell         one beat a cycle                2
                packets of at most 64 bytes)
==============  =========================================  ==============================  ========

The dispatch bus waits whenever no waiting cell has an engine with ``room`` high, which is
common when the VCs come in random order. Its spare quarter makes such cycles up while the
pool still has entries free.

The workload run measures the cycles per carried cell at full offered load, with each
cell's VC drawn at random, first over 64 VCs on all eight engines and then over the VCs of
four engines alone, one cell in 16 cycles for each of them on average. Its draw took 4.0000
cycles a cell in each phase (runs release-1.6-3 and release-1.7), and the bench fails either
phase above 4.0.
On four engines that is the figure of one draw, not a bound: a run of cells for one engine,
faster than its one cell in about 8.3 cycles, can fill the pool and hold ``cell_ready`` low
for a few cycles.
