lleida-pwe floorplan
====================

The block is a rectangle with its long edge south, above the traffic manager. The core is
525.042 x 309.150 um (1.70 to 1) in a die of 529.362 x 313.470 um, with 2.16 um from every
die edge to the core and no ring. At the start of placement the synthesized cells and the 36
memories fill 56% of the core. The outline has been fixed since RTL freeze and is derived in
the specification, section "Area and outline".

.. image:: images/pwe_placed.png

The picture is the placed layout of release 1.7 (run release-1.7-2; run release-1.7-3
placed it byte for byte the same), without the supply straps. Coordinates are the lower left
corner of an instance in die coordinates, in um.

Regions
-------

The regions are listed in data-flow order. Their sizes are derived in the specification,
section "Regions".

* Intake: pin registers in the south band west of the centre line, under the cell bus pins.
  The dispatch bus runs along the band to the engines.
* Engines: an 84 um row above the south band (y = 28.176), engines 0 to 3 west of the spine
  and 4 to 7 east, with engines 0 and 7 outermost. Each engine's state and static memory face
  each other across a 17.664 um channel that holds the engine's logic, and neighbouring
  pairs stand back to back 0.48 um apart.
* Spine: 70 um wide on the centre line. The bank scheduler, both half write buses, the row
  registers and the builder's data register sit in it.
* Banks: eight on each side of the spine in two rows of two facing pairs, placed as in the
  table below. Pair channels are 20 um wide and hold the command fan-out and the pair read
  registers. The 15 um channel between the rows has no cells outside the spine.
* Buffer manager: the free list and link memories face each other in the spine across a
  25.2 um channel that holds the buffer manager, from the engine row up to 194.8 um.
* Builder: the two descriptor queue memories stand on the engine row beside the foot of the
  spine, one in each half, facing it. The builder's output stage is in the south band east
  of the centre line, under the packet bus pins.
* South band: the 24 um strip above the core's south edge, over the full width.

The AHB-Lite slave and the crossing are placed near their pins on the west edge.

==========================  ===================================  ===========
memories (y = 28.176)       x                                    orientation
==========================  ===================================  ===========
engines 0 to 3, state       4.176, 55.824, 107.472, 159.120      MY
engines 0 to 3, static      38.592, 90.240, 141.888, 193.536     R0
descriptor queue high       210.768                              MY
free list                   231.696                              MY
link                        277.296                              R0
descriptor queue low        301.824                              R0
engines 4 to 7, static      319.056, 370.704, 422.352, 474.000   MY
engines 4 to 7, state       353.472, 405.120, 456.768, 508.416   R0
==========================  ===================================  ===========

Bank placement
--------------

Bank ``b`` is placed by its bits as the specification gives in section "Slots and
descriptors": ``b[3]`` half (0 west), ``b[2]`` row (0 next to the engine row), ``b[1]`` pair
(0 inner, next to the spine) and ``b[0]`` side within the pair (0 nearer the spine). Every
memory has its pins on M4 at its west edge, so ``MY`` faces east and ``R0`` faces west, and
both banks of a pair face their channel.

The read slack is the worst setup slack at the slow corner, after routing and extraction and
with no exception, disabled arc or constant on the path, over the bank's read from the request
registered in the builder to the builder data register (``scripts/bank_read_slack.tcl``). The
check times every stage, from the request into the bank's command registers to the row
register into the builder data register, and the enables of the memory's own clock gate, the
pair and row gates and the builder data gate, with the copies that the clock tree made of them.
The request registers' loop through ``rd_accept`` and the gate enables that they reach are
timed once for all banks.

The locations and slacks below come from run release-1.7-3, and each slack is the worst of the
bank's stages.

.. table:: Bank placement and estimated read slack, run release-1.7-3 (commit 8102546)

   ====================================  ====  ===  =====  ====  ================  ===========  ===============
   instance                              half  row  pair   side  x, y              orientation  read slack (ps)
   ====================================  ====  ===  =====  ====  ================  ===========  ===============
   ``g_bank[0].u_bank.u_sram.u_macro``   west  0    inner  near  164.016, 126.240  R0           40.0
   ``g_bank[1].u_bank.u_sram.u_macro``   west  0    inner  far   110.736, 126.240  MY           48.8
   ``g_bank[2].u_bank.u_sram.u_macro``   west  0    outer  near  57.456, 126.240   R0           46.9
   ``g_bank[3].u_bank.u_sram.u_macro``   west  0    outer  far   4.176, 126.240    MY           50.1
   ``g_bank[4].u_bank.u_sram.u_macro``   west  1    inner  near  164.016, 225.264  R0           43.0
   ``g_bank[5].u_bank.u_sram.u_macro``   west  1    inner  far   110.736, 225.264  MY           49.2
   ``g_bank[6].u_bank.u_sram.u_macro``   west  1    outer  near  57.456, 225.264   R0           48.7
   ``g_bank[7].u_bank.u_sram.u_macro``   west  1    outer  far   4.176, 225.264    MY           49.6
   ``g_bank[8].u_bank.u_sram.u_macro``   east  0    inner  near  332.064, 126.240  MY           50.2
   ``g_bank[9].u_bank.u_sram.u_macro``   east  0    inner  far   385.344, 126.240  R0           50.3
   ``g_bank[10].u_bank.u_sram.u_macro``  east  0    outer  near  438.624, 126.240  MY           34.6
   ``g_bank[11].u_bank.u_sram.u_macro``  east  0    outer  far   491.904, 126.240  R0           51.8
   ``g_bank[12].u_bank.u_sram.u_macro``  east  1    inner  near  332.064, 225.264  MY           46.9
   ``g_bank[13].u_bank.u_sram.u_macro``  east  1    inner  far   385.344, 225.264  R0           37.7
   ``g_bank[14].u_bank.u_sram.u_macro``  east  1    outer  near  438.624, 225.264  MY           52.0
   ``g_bank[15].u_bank.u_sram.u_macro``  east  1    outer  far   491.904, 225.264  R0           41.2
   ====================================  ====  ===  =====  ====  ================  ===========  ===============

In that run every bank meets the read latency of five cycles. The tightest stage of every
bank is the request, from the builder's ``rd_bank`` and ``rd_row`` through the bank compare
and ``rd_accept`` into the bank command registers: 34.6 ps at bank 10 and 37.7 ps at bank 13.
The request registers meet their own loop by 79.7 ps and the gate enables they reach, the
write crossbar's half data gates and the builder's landing gates, by 34.6 ps. The stages
that the check timed before release 1.6 (command, memory, pair and row) have 68.6 ps or more.
These slacks are estimates, since the memories are timed on the kit's typical view (specification, section
"Memory views").

Pins
----

The south edge carries the 396 pins of ``flow/pins.csv``, which ``flow/make_pins.py`` writes
from the ports of ``rtl/pwe.sv``. From west to east they are the cell bus (``cell_valid``,
``cell_sop``, ``cell_ready``, then ``cell_data`` from bit 0 up) ending 4.8 um west of the
centre line, and the packet bus (``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_empty``,
``pkt_ready``, then ``pkt_data`` from bit 0 up) starting 4.8 um east of it. Neighbouring pins
are 0.768 um apart and alternate between M5 and M7.

The west edge carries the other 140 signal pins on M4 and M6. The scan ports of core chain
``i`` stand at the height of band ``i`` of 16, counted from the south. The chains are ordered
along the clock tree once it is built, and each goes to the ports nearest the height of its
ends, so a chain's first and last flops can lie a few hundred um from its ports. The pin
placer sets the rest next to the logic that they meet, so they follow the netlist. The north
and east edges have no pins.

Spare cells
-----------

From release 1.4 the rows hold 48 clusters of spare cells, each 13 cells in one row 5.346 um
wide (mix and method in the specification, section "Spare cells"). The lattice gave 45 and
the cover added 3, two in the engine row's channels and one just above it. Centres in die
coordinates:

==============  =====  ============================================================
y (um)          count  x (um)
==============  =====  ============================================================
25.8 to 33.1    9      31.3, 85.5, 148.0, 206.4, 264.7, 323.0, 381.4, 443.9, 498.0
61.7 to 64.4    2      180.7, 348.7
94.9            9      31.3, 85.5, 137.1, 215.1, 264.7, 314.3, 392.2, 443.9, 498.0
121.1           1      352.2
156.5 to 156.7  9      42.3, 95.5, 148.8, 206.4, 264.7, 323.0, 380.5, 433.8, 487.1
218.6 to 225.6  9      42.3, 95.5, 148.8, 206.4, 264.7, 321.4, 380.5, 433.8, 487.1
280.1 to 280.4  9      42.3, 95.5, 148.8, 206.4, 264.7, 323.0, 380.5, 433.8, 487.1
==============  =====  ============================================================

Every cell of the function has a cluster within 46.0 um and two or more within 100 um. The
32 revision ties and their spares of the other value stand in the south band between
x = 134.4 and 148.2 um and y = 3.5 and 13.0 um, next to the logic that reads them.

Release 1.6 is a new layout, and every spare and revision spare is free.

Wires, clock tree and grid
--------------------------

* Routing cuts, track use and global routing: the specification, section "Wires and tracks".
* Clock tree: the specification, section "Clock tree". Insertion delays are in the
  integration notes, section "Clocks".
* Power grid and bumps: the specification, section "Power grid". The sign-off drop is in the
  integration notes, section "Power".
