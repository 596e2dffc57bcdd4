lleida-pwe integration notes
============================

``pwe`` is a hard block that sits directly above the traffic manager. Its die is 529.362 x
313.470 um, with a core of 525.042 x 309.150 um 2.16 um in from each edge and no ring. The
outline was fixed at RTL freeze and has not changed since. The cell bus and packet bus pins
are on the south edge, and the AHB-Lite port, the clocks, the resets and the scan ports on
the west edge. The north and east edges have no pins.

These notes are for release 1.7 of revision 0x50570104, a new layout of release 1.4's RTL
with ECO 4's patches (``doc/eco.rst``, "ECO 4"). Its figures come from run release-1.7-3
(commit 8102546). The hand-off views hold that layout.

Clocks
------

==============  =====================  ===========  ==================================================
clock           functional             scan shift   notes
==============  =====================  ===========  ==================================================
``core_clk``    1.475 GHz (678 ps)     100 MHz      all core logic and the 36 SRAM macros
``hclk``        500 MHz (2.0 ns)       100 MHz      AHB-Lite slave, asynchronous to ``core_clk``
==============  =====================  ===========  ==================================================

The two clocks need no phase relation. Both enter on the west edge, and the block builds its
own trees. The port budgets count from the mean clock arrival at the block's registers, so
the chip's clock at the pins must be balanced against that insertion delay, which the Liberty
views give for each clock.

The table gives the insertion delay from the clock pin to the register clock pins, in ps,
from the clock reports of run release-1.7-3 (``scripts/clock_report.tcl``, functional mode;
the shift mode gives the same figures), on OpenROAD's extraction of the final DEF, which
equals sign-off's. The worst slew is taken over every pin of the clock network, against the
constraints' limit of 60 ps on clock paths. The spread is the latest register less the
earliest. The corners are the kit's: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

======  ============  =====================  ======  ==========================
corner  clock         min / mean / max       spread  worst slew at a tree pin
======  ============  =====================  ======  ==========================
SS      ``core_clk``  415.2 / 428.3 / 446.2  31.0    56.2
SS      ``hclk``      194.4 / 195.4 / 197.5  3.1     35.6
TT      ``core_clk``  325.0 / 339.0 / 356.1  31.1    53.4
TT      ``hclk``      151.2 / 152.6 / 154.0  2.8     30.9
FF      ``core_clk``  276.5 / 292.1 / 309.1  32.6    52.1
FF      ``hclk``      127.9 / 130.6 / 132.7  4.8     30.2
======  ============  =====================  ======  ==========================

The core clock's mean insertion delay at SS is 428.3 ps, against 432.0 ps in release 1.4 on
the same extraction; on the router's own extraction it read 425.0 ps in run release-1.7-2,
against 389.1 ps in release 1.6 and 380.2 ps in release 1.2. The memories' clock pins stand
at 374.1 to 432.7 ps. Each
memory is clocked through a clock gate of its own beside its clock pin, followed by a buffer.
The two context memories' gates of each engine share a buffer fed three tree levels above
their leaves, so those memories are clocked ahead of the registers around them, and each of
the 16 gates has buffers ahead of it that cap its memory's lead, which sets the views'
shortest clock tree path (section "Timing views against sign-off"). Clock
gates stand up to about 230 ps earlier in the tree than their registers at SS (the clock
report's worst setup skew, 217.4 ps, into engine 7's state word gate). The block's timing
covers this, and it asks nothing of the chip beyond balancing its clock against the longer
insertion delay.

Resets
------

==============  ============================  =================================================
reset           minimum low                   release
==============  ============================  =================================================
``core_rst_n``  8 ``core_clk`` cycles         at any time
``hresetn``     32 ``hclk`` cycles (64 ns)    synchronous to ``hclk``, within the 900 ps AHB
                                              input budget
==============  ============================  =================================================

The lengths are derived in the specification, section "Minimum lengths". The reset's clock
must run while the reset is low.

- ``core_rst_n`` (active low) can be asserted at any time. After the release the block
  clears its context tables for about 260 ``core_clk`` cycles, with ``cell_ready`` low and
  every AHB access answered ERROR until the clear is done.
- ``hresetn`` (active low) can be asserted at any time but must be released synchronously,
  because the slave also reads the pin directly.
- Either reset can be applied alone. A core reset alone stops traffic and keeps the AHB
  slave alive, so accesses are answered ERROR rather than hang. A fabric reset alone lets
  traffic go on. An access in the first ``hclk`` cycle after ``hresetn`` rises is served.

Edges and pins
--------------

The south edge carries 396 pins on M5 and M7 in the traffic manager's frozen pin order, the
cell bus (131 pins) west of centre and the packet bus (265 pins) east of it. The LEF abstract
holds that order, and the layout flow checks the placed order against the pin list. The west
edge carries the AHB-Lite port, ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``,
``scan_en``, ``scan_in[17:0]`` and ``scan_out[17:0]`` on M4 and M6, 140 pins in all. The
floorplan note gives the pin pitch and the place of each scan port. The floorplan stage
places the west edge's pins next to the logic that they meet, so they follow the netlist:
98 of them lie elsewhere in release 1.7 than in releases 1.4 and 1.5, and 97 elsewhere than
in release 1.6, so a chip routed to an older abstract must route them again. The south edge
is unchanged.

Port budgets against the mean clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - ports
     - clock
     - external delay
   * - ``cell_valid``, ``cell_sop``, ``cell_data``
     - core_clk
     - 270 ps input
   * - ``cell_ready``
     - core_clk
     - 305 ps output
   * - ``pkt_ready``
     - core_clk
     - 340 ps input
   * - ``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_empty``, ``pkt_data``
     - core_clk
     - 305 ps output
   * - AHB-Lite and ``hresetn``
     - hclk
     - 900 ps in and out
   * - scan ports
     - own clock
     - 30% of the period

In the shift mode every port takes 30% of the 10 ns period.

Routing over the block
----------------------

Inside its outline the block uses M1 to M7 for its cells, rails and signals, and M8 and M9
for its power grid alone. The router routes signals on M2 to M7 only. The straps are
1.6 um wide and cover the whole core, horizontal on M8 and vertical on M9. Each layer has a
VDD and a VSS strap in every 6.25 um, so a strap every 3.125 um with 1.525 um gaps between
them.

- The chip must route nothing over the block on M1 to M7.
- The LEF abstract blocks M1 to M9 over the whole outline, so a chip router that reads it
  routes nothing over the block. VDD and VSS are pins on the M9 straps.
- The gaps between the straps on M8 (east to west) and M9 (north to south) are the only room
  for a chip signal that must cross the block. Such a crossing needs an abstract opened for
  it and must stay clear of the chip's bump landings. Its coupling to the block's M7 wires
  is not in the block's SPEF, so the chip's extraction must cover it.

Changes in the metal layers
---------------------------

The block carries 48 clusters of spare cells, one within 50 um of every cell (floorplan
note, section "Spare cells", and the specification, section "Spare cells"). A cluster holds
two INVx2, a BUFx4f, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1, an SDFHx1
scan flop and a tie cell of each value, all RVT. The inputs are on the cluster's tie-low
cell and the outputs are open. The spare flop's clock pin is on the clock net of a nearby
register, and the flop is in no scan chain. Every spare's name starts with
``spare_``. ``ID`` (address 0x00000) reads the revision from 32 tie cells, one a bit
(``u_csr.g_revision[b].u_revision_tie``), each with a spare tie of the other value
(``spare_revision_b``, two digits) abutting it. A change sets bit ``b`` by moving the bit's
net from the tie that drives it to the other.

Release 1.7 is a new layout, so every mask is new and every spare is free. A later change in
the metal layers starts from release 1.7's routed database.

Power
-----

The block takes VDD and VSS from flip-chip bumps over it. The drop analysis assumes this
lattice:

- 16 um pads, VDD and VSS each on a 50 um pitch, with the VSS lattice half a pitch from the
  VDD lattice in both axes.
- VDD pads centred at (25 + 50i, 25 + 50j) um and VSS pads at (50i, 50j) um in the block's
  die coordinates. Then 66 pads of each net feed the block, in 11 columns and 6 rows. The
  first VSS column is centred on the west edge and the last VDD column lies across the east
  edge.
- Each pad feeds the M9 straps of its net that it covers, 132 VDD and 186 VSS feed points in
  all (``scripts/make_bumps.py``).

If the chip's lattice falls differently on the block, the feed points must be computed again
and the drop analysed again. The specification, section "Power grid", derives the grid from
this lattice.

The sign-off power analysis (run release-1.7-3) gives the block an estimated 139.2 mW at TT
on the workload run, estimated on the kit's memory views (specification, section "Memory
views"). Of it, 81.0 mW is the specification's figure for the memories, 3.0 mW for each
``256x256`` and ``2048x39`` memory and 1.5 mW for each ``256x128`` and ``256x64`` memory,
which does not depend on activity. The memories' Liberty views draw 15.9 mW, of which 4.6 mW
is leakage, and the standard cells 42.3 mW, the spare cells 0.02 mW of it, and the clock tree
buffers 14.9 mW (13.0 mW in release 1.6). On the workload run, whose cells go to VCs drawn
at random, the memories are clocked in 7.65% of the cycles, exactly their accesses, since
each memory's clock is gated by its access enable. The kit's memory views charge a full clock
edge whether or not a memory is enabled, so a workload that accesses the memories more often,
or the real memories' own figures, can move the memories' share well away from these. Each
memory clocked in every cycle would add 3.97 mW on these views. Release 1.6's layout drew
137.9 mW on the same workload run, and release 1.4's 132.6 mW on one with cells in turn over
the engines and the memories clocked in 6.6% of the cycles.

The sign-off drop analysis takes the instance power of that analysis, so its figures are
estimates as well.

======  ===========  =================  ==================
rail    static drop  worst drop (mV)    limit
======  ===========  =================  ==================
VDD     1.21%        8.5                3% (21 mV)
VSS     1.38%        9.6                3% (21 mV)
======  ===========  =================  ==================

The chip's drop to the bumps adds to this, so the chip budget must leave the block its 3%.

Traffic manager
---------------

The packet bus is a plain valid/ready bus (rules in the interface description). The block
expects the following of the traffic manager:

- ``pkt_ready`` may change in any cycle and may stay low for any time. It feeds only a
  register inside the block. While it is low the block holds its output beat and keeps
  answering AHB accesses. It goes on taking cells until the buffer is full, when it refuses
  them (counted), or until the 256-entry descriptor queue is full, when ``cell_ready`` can
  stay low until ``pkt_ready`` rises.
- ``pkt_valid`` can fall between the beats of a packet, and packets are never interleaved.
- A core reset of this block cuts a packet being sent, which then has no ``pkt_eop``. The
  traffic manager must drop a partial packet when this block's ``core_rst_n`` is asserted.
- The traffic manager relays the framer multiplexer's cell bus to the block unchanged.

Framer multiplexer
------------------

The cell bus is a valid/ready bus of four 128-bit beats a cell, beat 0 marked by
``cell_sop`` and carrying the tag and the header (format in the interface description). The
block expects the following of the multiplexer:

- A beat is taken in each cycle with ``cell_valid`` and ``cell_ready`` high. ``cell_ready``
  can fall between the beats of a cell, so every beat must wait for it. It can also stay low
  for as long as the traffic manager holds ``pkt_ready`` low.
- Every cell starts with ``cell_sop``. Beats out of place are dropped and counted, so a cell
  cut by a reset on either side costs that cell only.
- The tag carries an 11-bit VC index (0 to 2,047) and the 6-bit framer port. Its reserved
  bits must be zero, or the cell is dropped. Any VC numbering works, port-major numbering
  (``32 * port + k``) included.
- The bus carries at most one cell every 4 ``core_clk`` cycles (156 Gb/s), which covers 64
  OC-48 ports, and the block sustains that rate while no engine gets more than its share of
  the cells. With the traffic on four engines in random order, a run of cells for one engine
  can fill the pool and hold ``cell_ready`` low for a few cycles.

Control
-------

The AHB-Lite port takes 32-bit word accesses only, with wait states while the access crosses
to the core. A data phase lasts at most 25 ``hclk`` cycles. The register map is in the
interface description. Software brings a VC up by writing static words 0, 1, 2 and 3 of that
VC in order, and retries a word 3 write that is answered ERROR.

In modes 1 and 2 a cell refused for lack of a slot, or by the CLP1 threshold, closes its VC's
open packet, which leaves short with the next sequence number. A packet or SDU with ``timer``
0 keeps its slots while others are free. Once the buffer is out of slots the sweep closes it:
a cell-mode packet leaves short, and an SDU is discarded and counted in ``EV_SDU_DISCARD``.
Idle VCs therefore cannot hold the buffer for good, although cells can be refused until the
sweeps reach them, within one sweep round (5.6 us without table accesses).

Scan
----

Scan is full, with 18 chains. The layout stitches them by location after global placement
and orders them again along the clock tree once the trees are built, so that neighbours in a
chain mostly hang from one leaf of the tree. ``scan_en`` is shared by both domains. It drives
the test enable of every clock gate, the memories' included, and holds every SRAM idle. Both clocks shift at 10 ns. In
the functional mode ``scan_en`` must be held low.

Each chain ends on a flop that is known after reset, so every ``scan_out`` is known in the
functional mode from the end of reset on. The chains below are those of run release-1.7-3,
after the reorder along the tree, traced through the final netlist, where all 18 shift in
simulation. A chain with an odd number of inversions gives at ``scan_out`` the complement of
the bits shifted in.

===========================================  ============  ==========  ==========
chains                                       clock         flops       inversions
===========================================  ============  ==========  ==========
0, 1, 2, 3, 4, 8, 9, 10 and 13               ``core_clk``  1,854 each  even
5, 6, 11, 12 and 14                          ``core_clk``  1,854 each  odd
7 and 15                                     ``core_clk``  1,855 each  odd
16                                           ``hclk``      57          odd
17                                           ``hclk``      55          even
===========================================  ============  ==========  ==========

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. The memories in the kit are stand-ins
with no layout, so the GDS holds each of the 36 memories as its outline only (layer 235/0).
The chip must merge the real memories' layout into those cells before its DRC and LVS.

The memories' timing and power views are stand-ins as well, one typical view read at every
corner, so every figure of these notes through the memories is an estimate (specification,
section "Memory views"). The chip must time the block's paths into and out of the memories
again with the real memories' Liberty views at each corner, from the hand-off netlist,
extraction and constraints, with the derate that those views call for in place of the 10%
on the stand-ins. It must also compute the block's power and drop again with the real
memories' power.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``pwe.gds``
     - final layout: routing, standard cells from the kit's layouts and the memories as
       outlines
   * - ``pwe.lef``
     - abstract with the outline, the signal pins (south order as above), the VDD and VSS
       pins on the M9 straps, and each layer that the block uses blocked over the outline
   * - ``pwe_slow.lib``, ``pwe_typical.lib``, ``pwe_fast.lib``
     - timing model of the ports in the functional mode, one for each corner, with each
       clock's insertion delay and the on-chip variation derates in every arc
   * - ``pwe.v``
     - final netlist with the scan chains stitched, without taps, fillers and decaps
   * - ``pwe_slow.spef``, ``pwe_typical.spef``, ``pwe_fast.spef``
     - parasitics of the final layout, extracted as sign-off extracts them. The kit has one
       set of extraction rules, so the three files hold the same values.
   * - ``constraints/pwe_func.sdc``, ``constraints/pwe_shift.sdc``
     - constraints by mode, written from the routed block's timing after the clock trees
       are built: the clocks, derates, uncertainties, crossing bounds and every port
       budget with its reference register as plain SDC, with no file sourced

``make check_handoff`` reads each hand-off SDC with only the hand-off netlist, the slow SPEF
and the kit's libraries, and compares every endpoint's slow-corner slack with the last
sign-off run. It also reads the abstract and the slow view in a session with only the kit's
technology and cell views, and checks the abstract's pin order and layers and each timing
view's arcs against the port budgets and against the sign-off timing of the same paths.

The shift mode has no Liberty view. The chip times scan shift from the netlist, the SPEF and
``pwe_shift.sdc``. The kit's clock gate cells carry a condition on their clock arc
(``when : "(ENA) + (!ENA * SE)"``) that OpenSTA reads as no clock edge while ``SE`` is held
high, so with the kit's sequential libraries as they are every register behind a clock gate
is unclocked in scan shift. The chip must time that mode with a copy of those libraries
without the condition, as sign-off and ``make check_handoff`` do.

Timing views against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views time each port as sign-off does, derates included, so the chip can use them
without correction. The router writes the setup and hold arcs with the 5% on-chip variation
derate of the constraints, but its clock-to-output and through delays without it. The
hand-off therefore scales the delay tables of these arcs by the design-wide derates of the
constraints, late arcs by 1.05 and early arcs by 0.95. The clock tree path arcs keep the
nominal insertion delay.

``make check_handoff`` times every port of each view again as its arcs measure it, on the
files of the last sign-off run at the view's corner: its netlist, its extraction, which must
be the hand-off extraction but for the date line, and its functional constraints with the
port delays at zero on the port's clock and without driving cells, uncertainties and the
exceptions from ports. The Liberty values are read at a sharp edge at both pins and an
output load of 4 fF plus the pin. An arc fails if it is better for the chip than sign-off by
more than 0.5 ps, that is a setup, hold or late delay smaller or an early delay larger. A
file of the sign-off run that is missing or does not read, or an arc without a path there,
fails the check as well.

The table gives the margin of each kind of arc against sign-off in ps, positive where the
view is the more pessimistic. The figures come from ``make check_handoff`` in run
release-1.7-3. The arcs from ``hresetn`` to ``core_clk`` are not compared.

========================  =====  ==============  ==============  ==============
arcs                      count  SS              TT              FF
========================  =====  ==============  ==============  ==============
setup                     208    -0.1 to +0.3    -0.1 to +0.3    0.0 to +0.1
hold                      207    -0.3 to +3.1    -0.1 to +0.6    -0.1 to +0.1
clock to output, late     317    -0.1 to +0.7    +0.1 to +0.8    +0.1 to +0.6
clock to output, early    317    -0.2 to +0.7    0.0 to +0.6     0.0 to +0.4
through, late             2      -0.1 to +0.1    0.0             +0.1
through, early            2      +0.1            +0.1            0.0 to +0.1
========================  =====  ==============  ==============  ==============

The two through arcs run from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp``, which a low
``hresetn`` forces high and low directly. They are chip timing paths from the fabric's reset
driver through the block to the registers that sample the AHB response, and the chip must
time them with the 900 ps budgets at both ends.

The check also holds each view's arcs against the port budgets, each at the worse end of the
view's clock tree paths: input hold and output setup from the shortest path, the arrival that
a chip balancing its clock to that path would give, and input setup and output hold from the
longest. In the same run every arc meets its budget at SS and TT, and at FF every arc but
one: the input hold of ``pkt_ready`` is 2.6 ps over its budget from the fast view's shortest
clock tree path (249.8 ps at a sharp edge). The least margins elsewhere are 13.4 ps of input
hold at SS and 4.6 ps at TT (``pkt_ready``), 29.5 ps of input setup at SS (``pkt_ready``)
and 18.1 ps of output hold at FF (``pkt_data[123]``). The shortest path is a context
memory's, since those memories are clocked ahead of the registers. Input hold is worst at the
shortest path and input setup and output hold at the longest, so a chip that balances its
clock between 2.6 ps after the fast view's shortest clock tree path and its longest meets
every budget (reasoned from the check's two ends, not run at points between). A chip that
balances to the shortest path must give ``pkt_ready`` 2.6 ps more hold at FF than its budget
of 0 ps. The miss is listed as open in the README; release 1.6's views met this budget by
3.3 ps.

The views of releases 1.1 to 1.7 carry the derate scaling, and those of release 1.0 lack it.
As measured when the scaling was added (commit 075cd75), release 1.0's clock-to-output arcs
are up to 34 ps short late and 32 ps long early at SS (FF: 21 and 20 ps), and its through
arcs up to 3 ps, so a chip that times release 1.0 from its views must derate these arcs by 5%
itself.

The views also keep arcs from ``hresetn`` to ``core_clk``, from its path into the core's
reset synchronizer. The chip must treat them as a crossing.
