lleida-pwe interface
====================

The block ``pwe`` has four groups of ports. The cell bus from the framer multiplexer and the
packet bus to the traffic manager sit on the south edge, and the AHB-Lite control port, the
clocks, the resets and the scan ports on the west edge. Everything on the cell and packet
buses is timed on ``core_clk``, and the AHB port on ``hclk``. All outputs come from
registers, except that ``hresetn`` low forces ``ahb_hreadyout`` high and ``ahb_hresp`` low
directly, in the same ``hclk`` cycle.

Ports
-----

Budgets are the external delays that the block allows, against the mean clock arrival at
its registers. In the shift mode every port takes 30% of the 10 ns period.

=====================  =====  ===  ==========  =====  ====================================
port                   width  dir  clock       edge   budget (func)
=====================  =====  ===  ==========  =====  ====================================
``core_clk``           1      in               west   678 ps period
``core_rst_n``         1      in   async       west   asynchronous, synchronized inside
``hclk``               1      in               west   2.0 ns period, asynchronous to core
``hresetn``            1      in   hclk        west   900 ps input (released on ``hclk``)
``cell_valid``         1      in   core_clk    south  270 ps input
``cell_ready``         1      out  core_clk    south  305 ps output
``cell_sop``           1      in   core_clk    south  270 ps input
``cell_data``          128    in   core_clk    south  270 ps input
``pkt_valid``          1      out  core_clk    south  305 ps output
``pkt_ready``          1      in   core_clk    south  340 ps input
``pkt_sop``            1      out  core_clk    south  305 ps output
``pkt_eop``            1      out  core_clk    south  305 ps output
``pkt_empty``          5      out  core_clk    south  305 ps output
``pkt_data``           256    out  core_clk    south  305 ps output
``ahb_hsel``           1      in   hclk        west   900 ps input
``ahb_haddr``          18     in   hclk        west   900 ps input
``ahb_htrans``         2      in   hclk        west   900 ps input
``ahb_hwrite``         1      in   hclk        west   900 ps input
``ahb_hsize``          3      in   hclk        west   900 ps input
``ahb_hburst``         3      in   hclk        west   900 ps input, ignored
``ahb_hprot``          4      in   hclk        west   900 ps input, ignored
``ahb_hwdata``         32     in   hclk        west   900 ps input
``ahb_hready``         1      in   hclk        west   900 ps input
``ahb_hreadyout``      1      out  hclk        west   900 ps output
``ahb_hresp``          1      out  hclk        west   900 ps output
``ahb_hrdata``         32     out  hclk        west   900 ps output
``scan_en``            1      in   core_clk    west   204 ps, held 0 in func
``scan_in[15:0]``      16     in   core_clk    west   204 ps input
``scan_in[17:16]``     2      in   hclk        west   600 ps input
``scan_out[15:0]``     16     out  core_clk    west   204 ps output
``scan_out[17:16]``    2      out  hclk        west   600 ps output
=====================  =====  ===  ==========  =====  ====================================

Cell bus
--------

A beat is taken in every cycle in which ``cell_valid`` and ``cell_ready`` are both high, and
the block places no other rule on the source. ``cell_ready`` is a register and can be low in
any beat, also between the beats of one cell. A cell is four beats, and ``cell_sop`` marks
beat 0.

=======  =============  =================================================================
beat     bits           content
=======  =============  =================================================================
0        [127:112]      ``{5'b0, vc[10:0]}``
0        [111:104]      ``{2'b0, port[5:0]}``, framer port, carried but not used
0        [103:32]       reserved, zero
0        [31:0]         ATM header without HEC: GFC and VPI [31:20], VCI [19:4],
                        PTI [3:1], CLP [0]
1 to 3   [127:0]        48 payload bytes. Payload byte ``k`` is in beat ``1 + k / 16``,
                        bits ``[127 - 8 * (k % 16) -: 8]``.
=======  =============  =================================================================

The intake applies these framing rules:

- A beat with ``cell_sop`` while a cell is partly taken drops the partial cell, counts
  ``EV_MISFRAMED`` once, and starts a new cell with this beat.
- A beat without ``cell_sop`` when beat 0 is expected is dropped and counts ``EV_MISFRAMED``.
- The tag is judged when the fourth beat is taken. A cell with any reserved tag bit set
  ([127:123], [111:110] or [103:32] of beat 0) is dropped whole and counts ``EV_BAD_TAG``. A
  cell cut short by a new ``cell_sop`` counts only ``EV_MISFRAMED``.
- Every other whole cell enters the pool and counts ``EV_CELL_IN``, also when its VC is off.

Packet bus
----------

A beat is transferred in every cycle in which ``pkt_valid`` and ``pkt_ready`` are both high.
While ``pkt_valid`` is high and ``pkt_ready`` low, ``pkt_valid`` and every data output hold
their values. ``pkt_valid`` can be low between the beats of a packet.

A beat carries 32 bytes of the packet, byte ``32 * k`` of beat ``k`` in ``pkt_data[255:248]``.
``pkt_sop`` is high on the first beat and ``pkt_eop`` on the last. On the ``pkt_eop`` beat
``pkt_empty`` gives the number of unused bytes at its end (0 to 31), and it is 0 on every
other beat. The unused bytes carry no meaning. A one-beat packet has ``pkt_sop`` and
``pkt_eop`` high together.

=============  ===============  ===============  ===============  ==================  ==============
mode           tunnel entry     PW entry         control word     payload             length (bytes)
=============  ===============  ===============  ===============  ==================  ==============
N-to-one       bytes 0 to 3     bytes 4 to 7     bytes 8 to 11    52 bytes a cell     12 + 52 n
one-to-one     bytes 0 to 3     bytes 4 to 7     bytes 8 to 11    49 bytes a cell     12 + 49 n
AAL5 SDU       bytes 0 to 3     bytes 4 to 7     bytes 8 to 11    the SDU, ``L``      12 + L
=============  ===============  ===============  ===============  ==================  ==============

A label stack entry is ``{label[19:0], tc[2:0], S, ttl[7:0]}``, most significant byte first.
The tunnel entry has ``S = 0`` and the PW entry ``S = 1``. The cell layouts, the control
word fields and the sequence rules are given in the specification, sections "Cell modes and
packet formats" and "Control word".

A cell-mode packet has ``n = 1`` to ``cell_count`` cells (fewer when the timer, the sweep
while the buffer is out of slots, a refused cell or a commit closes it), so N-to-one packets are 64 to 1,468 bytes and one-to-one
packets 61 to 1,384 bytes. SDU packets are 13 to 9,220 bytes (``L`` from 1 to
``192 * 48 - 8 = 9,208``).

Packets of one VC leave in the order in which their cells arrived. The order of packets of
different VCs is free.

AHB-Lite
--------

The slave accepts 32-bit word accesses only. An access starts when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ, which are treated alike). IDLE
and BUSY get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

- ``ahb_hsize`` other than ``3'b010`` or ``ahb_haddr[1:0]`` other than 0: a two-cycle ERROR
  and no effect.
- Every other access holds ``ahb_hreadyout`` low while it crosses to the core and is served
  there. The data phase lasts at most 25 ``hclk`` cycles with ``core_clk`` at 678 ps and
  ``hclk`` at 2.0 ns or slower, counted from the edge that samples the address phase to the
  edge that samples ``ahb_hreadyout`` high.
- An ERROR response is two cycles, ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
  high.
- Read data is valid on ``ahb_hrdata`` in the cycle that ends the data phase with OKAY.

Register map
~~~~~~~~~~~~

Addresses are byte addresses on ``ahb_haddr[17:0]``. Register bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 8 10 42

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - ``0x00000``
     - ``ID``
     - [31:0]
     - RO
     - 0x50570104
     - block identity and revision
   * - ``0x00004``
     - ``STATUS``
     - [0]
     - RO
     - 0
     - table clear done (``init_done``)
   * - ``0x00008``
     - ``FREE_SLOTS``
     - [11:0]
     - RO
     - 2048
     - free slots, prefetched ones included, 2,048 at idle. Each engine
       holds up to two prefetched slots, so a cell can be refused for lack
       of a slot while up to ``2 * ENGINES`` (16) slots still count as free.
   * - ``0x0000C``
     - ``CLP1_LIMIT``
     - [11:0]
     - RW
     - 0
     - a cell with CLP set is refused while ``FREE_SLOTS < CLP1_LIMIT``
   * - ``0x00010``
     - ``TICK``
     - [15:0]
     - RW
     - 1474
     - core cycles per time-base tick, minus one. A write restarts the
       current tick.
   * - ``0x00014``
     - ``TIME``
     - [11:0]
     - RO
     - 0
     - the time base ``now``
   * - ``0x00040 + 4 e``
     - counter ``e``
     - [31:0]
     - RO, W
     - 0
     - event counter, ``e = 0`` to 12. A write of any value clears it.
   * - ``0x10000 + 16 vc + 4 w``
     - static table
     - [31:0]
     - RW
     - 0
     - VC ``vc``, word ``w`` (0 to 3). Words 0 to 2 are staged, word 3
       commits.
   * - ``0x18000 + 16 vc + 4 w``
     - state table
     - [31:0]
     - RO, W
     - see below
     - VC ``vc``, word ``w``. A write of word 3 sets ``seq``, a write of
       words 0 to 2 is an ERROR.
   * - all others
     - 
     - 
     - 
     - 
     - read 0, writes ignored, OKAY

The core-side registers (``CLP1_LIMIT``, ``TICK``, ``TIME``, the counters and the tables) take
their reset values on the core reset. The static and state tables take theirs in the table
clear that follows it.

Context tables
~~~~~~~~~~~~~~

Each VC has a 128-bit static record (``pwe_pkg::static_cfg_t``) and a 128-bit state record
(``pwe_pkg::run_state_t``). AHB word ``w`` is record bits ``[127 - 32 w : 96 - 32 w]``, so
word 0 holds the most significant bits. Reads of either table go through the owning engine
and return the stored record, never the staging register.

Static record, reset to all zero (``MODE_OFF``):

======  =========  ==================  ==============================================================
word    bits       field               meaning
======  =========  ==================  ==============================================================
0       [31:12]    ``tunnel_label``    tunnel label
0       [11:4]     ``tunnel_ttl``      tunnel TTL
0       [3:0]      reserved            write 0
1       [31:12]    ``pw_label``        PW label
1       [11:4]     ``pw_ttl``          PW TTL
1       [3:0]      reserved            write 0
2       [31:4]     ``vpi_vci``         outgoing header bits 31:4 in N-to-one mode
2       [3:0]      reserved            write 0
3       [31:30]    ``mode``            0 off, 1 N-to-one, 2 one-to-one, 3 AAL5 SDU
3       [29:27]    ``tc_clp0``         traffic class of a packet without CLP cells
3       [26:24]    ``tc_clp1``         traffic class of a packet with a CLP cell
3       [23:19]    ``cell_count``      cells a packet, 1 to 28
3       [18:11]    ``sdu_max``         largest SDU in cells, 1 to 192
3       [10:0]     ``timer``           concatenation or reassembly timer in ticks, 0 for none: the
                                       sweep then closes the packet or SDU only while the buffer is
                                       out of slots
======  =========  ==================  ==============================================================

A commit is checked against the ranges of the fields that its mode uses: ``cell_count`` (1 to
28) in modes 1 and 2, and ``sdu_max`` (1 to 192) in mode 3. A value outside its range is
refused. A commit with mode 0 is never refused for these fields, so a VC can always be
disabled by writing zeros, and the field that a mode does not use is not checked.

State record, reset to zero except ``seq = 1``:

======  =========  ==================  ==============================================================
word    bits       field               meaning
======  =========  ==================  ==============================================================
0       [31:0]     ``crc``             CRC-32 register of the open SDU
1       [31:24]    ``cells``           cells held in the open packet or SDU
1       [23:12]    ``deadline``        close time of the open packet
1       [11:0]     reserved            0
2       [31:21]    ``head``            first slot of the open packet
2       [20:10]    ``tail``            last slot of the open packet
2       [9:0]      reserved            0
3       [31:16]    ``seq``             next sequence number, 1 to 65535
3       [15:4]     reserved            0
3       [3]        ``efci``            EFCI of the last cell stored
3       [2]        ``clp``             a cell of the open packet had CLP set
3       [1]        ``discarding``      the rest of the current SDU is dropped
3       [0]        ``open``            the VC holds an open packet
======  =========  ==================  ==============================================================

A write of static words 0 to 2 goes to one staging register shared by all VCs and is
answered OKAY at once (the VC in the address is not used). A write of static word 3 commits
``{staging word 0, word 1, word 2, written word}`` to the addressed VC in one engine
operation. It is answered OKAY, or ERROR when the commit is refused, in which case nothing
changes: the VC's static and state records, its open packet and the staging register stay as
they were. A commit is refused when a field is out of range (above), and when it must close a
packet while the engine's parked descriptor register is full (see "Meeting requests"). Where
both apply, the write gets one ERROR.

A write of state word 3 sets ``seq`` to ``ahb_hwdata[31:16]`` and ignores the other bits. A
write of 0 is answered OKAY and stores ``seq = 1``, because 0 means an unsequenced packet. The
VC's next packet then carries sequence number 1. A commit of static word 3 is not affected, so
a word 3 of zeros still disables a VC.

Counters
--------

There is one 32-bit counter for each event of ``pwe_pkg::event_t``, in that order. Each adds
the number of its events in a cycle, saturates at ``0xFFFFFFFF`` and is cleared by any write.
A clear wins over the events of its own cycle.

=====  ===========  ======================  =================================================================
e      address      event                   counted for
=====  ===========  ======================  =================================================================
0      ``0x40``     ``EV_CELL_IN``          each whole cell with a good tag put in the pool
1      ``0x44``     ``EV_PACKET_OUT``       each packet sent on the packet bus
2      ``0x48``     ``EV_MISFRAMED``        each partial cell cut by ``cell_sop``, and each beat without
                                            ``cell_sop`` where beat 0 was expected
3      ``0x4C``     ``EV_BAD_TAG``          each whole cell with a reserved tag bit set
4      ``0x50``     ``EV_VC_OFF``           each cell for a VC in mode 0
5      ``0x54``     ``EV_NO_BUFFER``        each cell refused for lack of a free slot
6      ``0x58``     ``EV_CLP1_DROP``        each cell with CLP refused below the CLP1 threshold
7      ``0x5C``     ``EV_OAM_DROP``         each OAM or RM cell (PTI[2] set) on an SDU-mode VC
8      ``0x60``     ``EV_CRC_ERROR``        each SDU whose CRC-32 fails
9      ``0x64``     ``EV_LENGTH_ERROR``     each SDU with a good CRC whose trailer length is 0 or does not
                                            match its cells
10     ``0x68``     ``EV_OVERSIZE``         each SDU that would exceed ``sdu_max`` cells
11     ``0x6C``     ``EV_TIMEOUT``          each SDU closed by its timer
12     ``0x70``     ``EV_SDU_DISCARD``      each SDU discarded for a refused cell, by a commit while it
                                            held cells, or by the sweep while the buffer is out of slots
                                            (``timer`` 0)
=====  ===========  ======================  =================================================================

A cell dropped because its SDU is already being discarded is not counted. Each discarded SDU
counts exactly one of ``EV_CRC_ERROR``, ``EV_LENGTH_ERROR``, ``EV_OVERSIZE``, ``EV_TIMEOUT``
and ``EV_SDU_DISCARD``. A refused cell also counts its own ``EV_NO_BUFFER`` or
``EV_CLP1_DROP``. The cell-mode packet that it closes counts only ``EV_PACKET_OUT``.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AHB access and a cell on one VC
     - The engine runs them one after the other, in its issue order, and each sees every effect
       of the one before. A waiting cell goes first unless the AHB and sweep share of one
       operation in 32 cycles is due. Which one goes first is otherwise free.
   * - AHB access and a sweep visit on one VC
     - One after the other. A waiting AHB access goes before the sweep.
   * - sweep visit and a cell on one VC
     - One after the other. A cell after a timeout close starts a new packet, and a sweep after a
       count close finds no open packet. After a close by the sweep while the buffer is out of
       slots, a cell starts a new packet in modes 1 and 2, and in mode 3 is dropped up to the
       SDU's last cell.
   * - commit with a packet open
     - Closes the packet under the old configuration when a close field changes (mode, labels,
       TTLs, ``cell_count``, ``sdu_max``, or disabling the VC). Otherwise the word is written and
       the packet continues. ``seq`` is never changed.
   * - commit that must close a packet while a descriptor is parked
     - Refused with ERROR and no change while the engine's parked descriptor register is full.
       Software retries the word 3 write. Other AHB accesses continue. A commit that ends a
       discarding SDU queues nothing and is served.
   * - commit with a field out of range, and a cell or a sweep visit on one VC
     - Refused with ERROR before it reaches the engine, so it takes no engine operation. Cells
       and sweep visits before and after it see the old configuration: an open packet
       continues, and closes at its old ``cell_count``, ``sdu_max`` or timer.
   * - commit with a field out of range that must also close a packet while a descriptor is
       parked
     - One ERROR and no change, as for either refusal alone.
   * - staging writes for different VCs
     - The staging register holds the last write of each word, whatever its VC. Software writes
       words 0 to 3 of one VC in order.
   * - builder read and engine write on one bank
     - The read wins, unless the write has waited one cycle, which then wins while the read waits
       one cycle. A slot is never read before its rows and link are granted, nor written after it
       is freed, so the data read never depends on this order.
   * - engines on one half's write bus
     - One write a half a cycle, oldest request first. A write is granted within 16 cycles of its
       request.
   * - link write and chain read
     - The chain read wins unless the write has waited a cycle.
   * - free-list push and pop
     - One access a cycle. The order is free. A slot counts as free from its push and is never
       handed out before it.
   * - descriptor pushes from several engines
     - One a cycle, round robin. Packets of one engine leave in the order of their close.
   * - event and counter clear in one cycle
     - The clear wins and the events of that cycle are lost.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - port group
     - during the reset
     - first cycle after the reset
   * - cell bus, core reset
     - ``cell_ready`` low, no beat taken.
     - ``cell_ready`` stays low through the table clear (256 cycles and the
       synchronizer). The first beat is taken in the first cycle with
       ``cell_ready`` high. Beat 0 is expected, so the rest of a cell cut by
       the reset counts ``EV_MISFRAMED``.
   * - packet bus, core reset
     - ``pkt_valid`` low. A packet being sent is cut without ``pkt_eop``.
     - ``pkt_valid`` low until the first packet of new traffic.
   * - AHB, core reset
     - Every access is answered ERROR, whatever its address.
     - ERROR until the table clear ends, then normal service. ``STATUS``
       therefore reads 1 whenever it is answered OKAY.
   * - AHB, fabric reset
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, address phases ignored.
     - An address phase in the first ``hclk`` cycle after ``hresetn`` rises is
       captured and held in wait states until the slave is out of reset and
       has served it.
   * - cell and packet buses, fabric reset
     - Not affected.
     - Not affected.
   * - AHB, both resets
     - As for the fabric reset.
     - As for the fabric reset, then ERROR until the table clear ends.

A fabric reset alone also clears the staging register. An access that was already with an
engine completes (a commit takes effect) and its answer is dropped. A core reset alone leaves
the slave and the staging register as they are.

Revisions
---------

Revision 0x50570101 differs from 0x50570100 (release 1.0) in two points. ``ID`` reads
0x50570101, and a commit with ``cell_count`` or ``sdu_max`` out of range for its mode is
refused with ERROR. Release 1.0 took such a commit and left the behaviour of the VC
unspecified.

Revision 0x50570102 differs from 0x50570101 (releases 1.1 to 1.4) in two points. ``ID`` reads
0x50570102, and a write of state word 3 with ``ahb_hwdata[31:16]`` zero stores ``seq = 1``.
Releases 1.1 to 1.4 stored 0, so the VC's next packet carried sequence number 0 and was taken
as unsequenced at the far end.

Revision 0x50570103 (release 1.6) differs from 0x50570102 (release 1.5) in three points. ``ID``
reads 0x50570103. In modes 1 and 2, a cell refused for lack of a slot or by the CLP1 threshold
closes its VC's open packet, which is sent short as a timer close sends it. The dispatch to
the engines has headroom above the input's peak rate, so a cell that waits for its engine no
longer costs the dispatch a cycle. Release 1.5 left an open packet with ``timer`` 0
holding its slots after a refusal, so that the buffer could stay full for good, and its
dispatch lost a cycle whenever a cell met an engine with no room.

Revision 0x50570104 (release 1.7) differs from 0x50570103 (release 1.6) in two points. ``ID``
reads 0x50570104, and a packet or SDU with ``timer`` 0 is closed by the sweep while the
buffer is out of slots: a cell-mode packet is sent short, and an SDU is discarded and counted
in ``EV_SDU_DISCARD``. Release 1.6 let idle VCs with ``timer`` 0 hold every slot, so that
every cell of every VC was refused until a commit or a core reset.
