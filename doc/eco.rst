lleida-pwe ECOs
===============

A change to a frozen release leaves the release's RTL, model, testbench and scripts as they
are, so that make still rebuilds the release from its own committed files and the change
is a scripted stage on top. The RTL, model and testbench changes are patches in ``eco/``,
which the Makefile's section "ECO" applies to a copy of ``design.json``, ``rtl/``, ``model/`` and ``tb/``. Synthesis of
that copy, with the release's synthesis script and constraints, is the reference netlist,
and the equivalence checker lists the register inputs whose logic differs from the
release's synthesized netlist. The change has a sign-off configuration of its own,
``signoff/pwe_eco.toml``, with the release's limits, a ``[frozen]`` table whose start is the
release's final DEF, and the change's own goals.

We have three methods, chosen by ``ECO_METHOD`` in the Makefile:

- A change in the metal layers alone (``metal``) uses only cells that the release placed:
  the spare cell clusters and the revision ties with their spare ties. No cell is added,
  removed, moved or resized, so the base layers stay and only the masks of the wires and
  vias that the change touches are new. ECO 2 is made this way.
- A functional ECO (``functional``) copies the new cones into the database as new cells,
  places them beside the old ones and routes their nets. It changes the base layers. ECO 1
  was made this way.
- A new layout (``layout``) runs every stage of the release's flow again on the reference
  netlist, in ``build/pwe/eco``, inside the release's outline and with its ports and its
  frozen south edge pins, which the frozen check holds. The pin placer sets the west edge's
  pins from the new netlist. Every mask is new. It serves a change
  that reaches too many cells for spares or copied cones. ECOs 3 and 4 are made this way.

Releases 1.0 to 1.4 are rebuilt by ``make signoff`` in a checkout of their release
commits: 0cf7abf (1.0), dd3d326 (1.1), a8b8a72 (1.2), 9bb2390 (1.3) and f02eae6 (1.4).
Release 1.4's RTL stays in ``rtl/``, with the testbench, model and design file that sign-off
holds locked, and ``make signoff`` still rebuilds its layout byte for byte.

Change in the metal layers alone
--------------------------------

The stages after the release's final layout, in ``build/pwe/eco``:

1. The revision bits whose value changes are found by comparing the revision ties of the
   two synthesized netlists (``scripts/eco_ties.py``). The release netlist with those ties
   swapped is what the tie swap alone makes of the release.
2. The equivalence checker compares that netlist with the reference. The register inputs
   that still differ need spare gates. An undecided point or no difference stops the ECO.
3. ``flow/eco_cone.tcl`` writes the fan-in cones of those inputs in the reference, up to
   registers, ports and ties, as one module of Boolean functions, with the leaves' arrival
   times in the release layout, and synthesis maps it onto the masters of the spare gates
   alone (INVx2, BUFx4f, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1).
4. ``flow/eco_spares.tcl`` reads the release's final database. Each revision bit's net
   moves from the tie that drives it to the open tie of the new value beside it. Each
   mapped gate takes a free spare within the patch reach of 100 um from its register, of
   its master or of one that serves its function with an input tied (a NAND2 on an AOI21
   or OAI21, a NOR2 on an AOI21 with A1 and A2 joined or on an OAI21 with B on the cluster's
   tie-high cell, an inverter on a NOR2 or AOI21). The spares are chosen by annealing from
   a fixed seed on a small delay model fitted to extracted runs, which also trades leaves
   that the cone treats alike. A spare's unused inputs stay on its cluster's tie-low net,
   and every spare left keeps its tie. Spares are found by query, never by name or place,
   and a timing estimate on placement is reported before routing.
5. ``flow/eco_route.tcl`` routes only the nets that changed, globally on M2 to M4 and in
   detail on M1 to M4. In a scratch session every other net is held as special wiring, so
   the router cannot move it. A net that only gains pins keeps its wires: its new pins and
   its nearest old pin form a branch net of their own, and the branch's wires are added to
   the net's. A net that loses a pin is routed whole. A branch left with a fault takes its
   next old pin and the nets are routed again, up to three times. ``flow/eco_route_read.tcl``
   reads the spliced DEF and compares it with the edited design (every held net identical)
   and with the release (every section but the nets, and the shapes on M5 and above).
6. ``flow/eco_finish.tcl`` extracts and times the layout as the release's ECO stage does.
   No repair can run without adding or resizing a cell, so a hold or setup miss, a slew or
   capacitance violation or a router violation stops the stage. The release's GDS and
   hand-off rules then run on the ECO layout.

ECO 1
-----

ECO 1 took the block from release 1.0 to revision 0x50570101 (``doc/interface.rst``,
"Revisions"). ``ID`` reads 0x50570101, and a commit whose ``cell_count`` (modes 1 and 2) or
``sdu_max`` (mode 3) is out of range is answered ERROR and changes nothing. Release 1.1 was
that ECO layout. From release 1.2 on, the change is part of the RTL, and ``eco/`` is empty.

The change
~~~~~~~~~~

The range check sits in ``pwe_csr``'s decode cycle, beside the refusal of state word writes
that 1.0 already has. A commit out of range sets ``refused`` and clears ``to_engine``, so in
the serve cycle the access is answered ERROR by the existing path and no engine operation is
issued. Nothing behind the crossing changes: the engine never sees the commit, the staging
register is not loaded by a word 3 write, and the AHB slave on ``hclk`` gives its usual
two-cycle ERROR from the returned ``xerr``. Where the engine would also refuse the commit
(a close while its parked descriptor register is full), the commit never gets there, so the
write gets one ERROR.

Three registers take new next-state logic, all in ``pwe_csr`` on ``core_clk``:

================  ==================================================================
register          new logic
================  ==================================================================
``refused``       also set by a static word 3 write out of range
``to_engine``     cleared by the same condition
``xrdata[0]``     ``ID`` bit 0 is now 1
================  ==================================================================

The range check reads ``access_wdata`` and ``access_addr``, which are loaded one cycle
before the decode cycle and held through the access, so the new logic is a one-cycle path
between registers of ``core_clk`` with no crossing. The held access data is already a
qualified crossing of the release's sign-off configuration.

How the ECO was built
~~~~~~~~~~~~~~~~~~~~~

``make`` rebuilt release 1.0 unchanged and built the ECO beside it in ``build/pwe/eco``:

1. The patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` are applied to a
   copy of ``design.json``, ``rtl/``, ``model/`` and ``tb/``. Synthesis of that copy, with the
   release's synthesis script and constraints, is the ECO's reference netlist.
2. The equivalence checker compares the release's synthesized netlist with the reference,
   register by register, and its diagnosis lists the register inputs whose logic differs.
   The ECO stops if the checker finds no difference or leaves a point undecided.
3. A target netlist is written: the release's routed netlist, with the new fan-in cone of
   each changed register copied in from the reference (registers, clock gates, memories and
   ports are found by name) and the gates that only the old cones used swept out.
4. The ECO stage reads the release's routed database and brings it to the target netlist
   with the router's netlist update, which keeps every cell that still serves and mends the
   changed logic with as few gates as it finds. Without that command the stage copies the
   cones itself, as in step 3. For ECO 1 that copies 64 cells and removes 60, over the goals
   below, because synthesis built the read data logic of ``xrdata[0]`` differently from the
   release and only gates with the same inputs on the same pins are reused.
5. Only the fill within 2 um (one row up and down) of each new cell is removed. The new
   cells are placed at the mean of the pins on their nets and legalized with every start
   cell locked, so no start cell moves.
6. The wires of every net that gained or lost a pin are removed, and only those nets are
   routed again, by an incremental global route and a detailed route.
7. The stage extracts the layout and times it as the release's ECO stage does (setup at the
   slow corner, hold at both, with ``scan_en`` free and held low). Only a figure that misses
   the release's ECO margins is repaired, with every start cell held, so a repair can only
   resize new cells and buffer nets. Fill is placed again and the stage writes the ECO
   database, DEF, netlist and SPEF. The release's GDS and hand-off scripts then run on it
   unchanged.

No placement, clock tree synthesis or full routing runs again. The ECO adds no register, so
the clock tree keeps its sinks.

Estimate
~~~~~~~~

From the RTL change: the range check is a compare of a 5-bit and an 8-bit field selected by
the 2-bit mode, about 10 gates, and it feeds two registers. ``xrdata[0]`` needs one gate
that ORs the ``ID`` term into its old next state. Old gates that only the old next states
used, one to three, are removed. With a few buffers or resized cells from repair:

=================  ========  ====================================================
figure             estimate  goal in the ECO's sign-off configuration
=================  ========  ====================================================
cells added        15        at most 40
cells removed      2         at most 10
nets rerouted      60        at most 200, for the router's repair of neighbours
=================  ========  ====================================================

The removed fill cells are not counted above, and sign-off's placement check does not count
them either. The one removed gate is named under ``except`` in the ECO's sign-off
configuration, so a rerun that removes another gate fails that check until the list is
looked at again.

Checks
~~~~~~

- The testbench on the patched copy: every release run and ``+test=commit_ranges``.
- Sign-off's equivalence check of the ECO layout's netlist against the reference netlist,
  and its RTL check against the patched RTL.
- Sign-off's frozen check against the release database: ports, pins, pin order, outline,
  clock tree and placement, with the replaced cells named.
- The release's own checks on the ECO layout: bank read slack, clock-path slew, scan shift,
  unknowns after reset, floorplan and pin order.

ECO 2
-----

ECO 2 takes release 1.4 to revision 0x50570102 (``doc/interface.rst``, "Revisions") as a
change in the metal layers alone, and its layout is release 1.5. From release 1.6 on, the
change is part of ECO 3's patches. ECO 2's patches stay in ``eco/release-1.5``, where the ECO
rules do not read them: they run, with the stages below, in a checkout of release 1.5's
last commit 4db9838 (run release-1.5-check). A write of state word 3
whose ``ahb_hwdata[31:16]`` is 0 stores ``seq`` = 1 and is answered OKAY, and ``ID`` reads
0x50570102. Before the change such a write stored 0, and the VC's next packet went out with
sequence number 0, which the far end reads as a packet without sequencing.

The change
~~~~~~~~~~

The fix sits in the AHB slave, ahead of the crossing, on ``hclk``. The request register
``xwdata`` takes ``hwdata`` at issue, and its bit 16 now takes ``hwdata[16] | seq_zero``,
where ``seq_zero`` is ``access_addr[15]`` and bits [31:16] of ``hwdata`` all zero. Bit 15 of
the address marks the state table, and the core uses the data of no state table access but
the write of word 3: writes of words 0 to 2 are refused, reads ignore the data, and
addresses with bit 15 set outside the state table are unused. A static word 3 commit and
every register write have bit 15 low and pass unchanged. The engine then stores ``seq`` = 1
by its unchanged path. ``xwdata`` stays the held data of the crossing, loaded behind the
same request gate, so the crossing and every ``core_clk`` path are as before. The new logic
lies between the ``ahb_hwdata`` ports and ``xwdata`` within the ports' budget of 1,100 ps, so
no exception is added.

=====================  ===============================================================
register or net        change
=====================  ===============================================================
``xwdata[16]``         next state ORs in the zero test of ``hwdata[31:16]`` and
                       ``access_addr[15]``
revision bit 0         moves from its TIEHI to the TIELO spare tie beside it
revision bit 1         moves from its TIELO to the TIEHI spare tie beside it
=====================  ===============================================================

The read data register ``xrdata`` takes the new revision through the ties alone: the
difference job after the tie swap lists ``xwdata[16]`` only.

The first plan put the same test in ``pwe_csr``, on the access word ahead of ``ctx_wdata``,
a one-cycle path on ``core_clk``. Its leaves are the x1 scan flops of ``access_wdata``,
already loaded with about 20 fF, and the two clusters within 50 um of them offer eight
gates of the NAND kind where the test needs ten. Every assignment of the spares tried
missed setup by 146 to 254 ps (runs eco2-route-3 to eco2-route-5), and a cap on the leaves'
branches left no assignment at all. On ``hclk`` the same 16 gates have 2 ns.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

``make eco_change`` runs the stages of a change in the metal layers alone (above) after the
release's final layout. For ECO 2:

1. Synthesis of the patched copy, and the difference job: ``xwdata[16]``, ``xrdata[0]``
   and ``xrdata[1]`` differ. Revision bits 0 and 1 change value, and after their tie swap
   only ``xwdata[16]`` differs.
2. Its cone in the reference has 17 leaves: ``ahb_hwdata[16]`` to ``ahb_hwdata[31]`` and
   ``access_addr[15]``. Synthesis maps it, for the leaves' release arrivals and the
   register's required time, onto 10 NOR2, 4 NAND2, one INV and one AOI21 (run eco2-map).
3. A port leaf is taken behind its input buffer where it has one. The spares come from the
   three clusters within the patch reach of ``xwdata[16]`` in the south-west corner (00,
   01 and 09), with three OAI21 and AOI21 spares serving as NOR2. Two of the OAI21 need B
   high, which the clusters' own tie-high cells give. The report lists every spare with its
   distance from the register.
4. 40 nets change: 24 are routed whole (the new nets, the tie nets that lose a pin, the
   revision nets and the register's old input net) and 16 keep their wires and take a
   branch. One net routed whole, the buffered ``ahb_hwdata[16]``, ran 39.6 um on M5 with a
   VIA45 at each end, from its input buffer down to the register. It loses the register's
   pin, and the stage cannot cut a stub alone, so its M5 wire and both vias go and the M5
   and V4 masks change with it. The sign-off configuration names the net under ``except``.
   Keeping that wire and cutting only the M2 to M4 stub to the old pin, with the branch
   routed from the kept M4 landing, would have left M5 and V4 as they were.
5. The final stage times the layout at SS and FF with ``scan_en`` free and held low.

Estimate
~~~~~~~~

=================  ========  ========================================================
figure             estimate  goal in the ECO's sign-off configuration
=================  ========  ========================================================
cells added        0         at most 0
cells removed      0         at most 0
cells moved        0         at most 0
cells resized      0         at most 0
nets rerouted      45        at most 100
=================  ========  ========================================================

Setup must stay at 10 ps or more and power at 137.2 mW or less, the release's goals. The
path through the patch has some 1,100 ps at SS, so the block's worst paths stay those of
release 1.4.

Checks
~~~~~~

- The testbench on the patched copy: every release run and ``seq_zero``, which is seen to
  fail on release 1.4's RTL.
- Sign-off on ``signoff/pwe_eco.toml``: equivalence of the ECO layout's netlist with the
  reference netlist, the RTL check against the patched RTL, and the frozen check against
  release 1.4's final DEF (ports, pins, pin order, outline, clock tree, base layers, and no
  change on M5 to M9 or V5 and above but the excepted net's M5 wire).
- The release's own checks on the ECO layout: the floorplan check with the spares used,
  clock-path slew, the bank read slack, the drop, the scan shift bench and the reset
  benches, and the hand-off views' port budgets.
- ``scripts/gds_layers.py`` compares the two GDS by layer, for the masks that change.

ECO 3
-----

ECO 3 takes release 1.4 to revision 0x50570103 (``doc/interface.rst``, "Revisions") as a new
layout, and its layout is release 1.6. From release 1.7 on, its changes are part of ECO 4's
patches. ECO 3's patches stay in ``eco/release-1.6``, where the ECO rules do not read them:
they run in a checkout of release 1.6's last commit e698b82 (run release-1.6-3 on its
release commit e03fa8c). They hold ECO 2's change and two more:

- In modes 1 and 2 a cell refused for lack of a slot, or by the CLP1 threshold, closes its
  VC's open packet (``pwe_engine``), so that packets with ``timer`` 0 cannot hold the
  buffer for good.
- The dispatch moves a cell to its engine in three bus cycles, with the VC and the cell
  header beside the payload beats (``pwe_intake``, ``pwe_engine_rx``, ``pwe``), so that it
  has a third of headroom above the input's peak.

The model patch closes the open packet at a refused cell and stores ``seq`` 1 for 0. The
testbench patch runs ``no_timer_fill`` after ``thresholds_timers`` and ``seq_zero`` after
``commit_ranges``, draws each cell's VC at random in ``workload`` with a second phase on
four engines, holds ``random_order`` to 4.0 cycles a cell, and reads ``ID`` as 0x50570103.
Each new check fails on the RTL without its change (runs dispatch-1 and release-1.6, and
ECO 2's checks above).

The dispatch change reaches the intake, the bus and all eight engines' receive stages, far
more logic than the 48 spare clusters hold, and a functional ECO would copy in the cones of
every dispatch register across the block. So the patched copy is laid out again.

ECO 4
-----

ECO 4 takes release 1.4 to revision 0x50570104 (``doc/interface.rst``, "Revisions") as a new
layout, and its layout is release 1.7. Its patches are ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch``. They hold ECO 3's changes and one more: the
sweep closes a packet or SDU with ``timer`` 0 while the buffer is out of slots
(``doc/plan.rst``, "Engine"). The buffer manager raises ``slots_out`` while no fresh slot is
left, the free list is empty and an engine holds no prefetched slot (``pwe_bufmgr``), and
each engine registers it again for the wire (``pwe_engine``).

The model patch takes a short packet of a VC without a timer, where the buffer may run out,
as closed by a refused cell or by the sweep, and lets the next packet's cells tell which.
The testbench patch adds two passes of idle VCs without a timer holding every slot to
``no_timer_fill``, and ``reclaim_engines`` after ``sdu_lengths``, which needs each engine in
turn to give its slots back while every other packet has a timer (``tb/README.rst`` in the
patched copy). Both fail on release 1.6's RTL (runs idle-1 and idle-2).

The change reaches all eight engines and the buffer manager, and the patched copy is laid
out again as ECO 3's was.

How a new layout is built
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_change`` synthesizes the patched copy with the release's script and
constraints, and an inner make runs the release's stages on it, from the floorplan to the
ECO stage, with ``build/pwe/eco/layout`` as the layout folder. The flow scripts and
constraints are the release's. The new layout reads ``flow/eco_layout_settings.tcl`` after
the release's settings, for three changes that its netlists needed; the release keeps the
settings' defaults, and its layout is rebuilt unchanged:

- A spare flop whose nearest register's clock net reads over 50 ps on placement estimates
  takes the next nearest net that stays under it (run layout-3).
- The logic that ``pkt_ready`` feeds, three cells deep up to registers and clock gates, is
  held beside its pin through global placement (``held_port_cones``). Left to the placer on
  ECO 4's netlist, the enable logic of the packer's clock gates stood 110 um north of the
  pin and the routing stage did not start (runs layout-7 and layout-8).
- At the ECO stage a clock pin over 57 ps at SS that lies more than 40 um from its net's
  driver gets a tree buffer of its own, halfway along (``eco_clock_split_reach``), where
  the largest driver had left one at 60.7 ps (runs layout-8 and layout-9). The buffer is
  fed from the driver's input net, so that it takes the driver's level of the tree; fed
  from the pin's own net, it put the registers behind the two split clock gates up to 27 ps
  after the rest of the tree, which took ``pkt_ready``'s setup at SS and the packet bus
  outputs' hold at FF over the hand-off views' budgets (runs release-1.7 and layout-10).
  A far pin that is its net's only load is not split: its driver is sized up instead.
  The release splits no pin.

The ECO stage judges the tree's slew, in both layouts, on OpenROAD's extraction of the
routed DEF, which equals sign-off's (``flow/eco_clock.tcl``, ``flow/reference_spef.tcl``),
and sizes a driver up one step at a time until its loads read under 57 ps at SS. The
router's own extraction cuts a long straight wire into short sections and read the one
110 um branch of release 1.7, on M7 behind a BUFx8, at 50.2 ps where sign-off reads
64.0 ps (run slew-1); that driver is now a BUFx16f and the pin reads 56.2 ps (run
layout-12). The clock report reads the same extraction of the final DEF.

Checks
~~~~~~

- The testbench on the patched copy, with coverage and mutants, in CI and in sign-off.
- Sign-off on ``signoff/pwe_eco.toml``: every check of the release, on the new layout, with
  the frozen check holding release 1.4's ports, outline, and south edge pin shapes and
  order. It excepts the west edge's pins by name, 98 of which moved.
- Every own check of the release on the new layout, with pending rows of its own
  (``eco_floorplan``, ``eco_layout_cells``).
- The hand-off views are built from the new layout (``make handoff``).
