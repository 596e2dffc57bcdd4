lleida-pwe functional ECOs
==========================

A change to a frozen release is made as a functional ECO on its routed database, so that
only the changed logic and its wires move. The scripts stay in the flow as the block's
method for the next change:

- ``flow/eco_target.tcl`` writes the target netlist,
- ``flow/eco_change.tcl`` brings the routed database to it and repairs what it missed,
- ``flow/eco_graft.tcl`` holds the procedures both share,
- the Makefile's section "Functional ECO" applies the patches in ``eco/`` and runs them.

They last ran in run release-1.1, for ECO 1 on the routed database of release 1.0. The
next change will run them on the routed database of release 1.3, which ``make signoff``
rebuilds from the 1.3 release commit in ``build/pwe/layout``. It needs its patches in
``eco/`` and a sign-off configuration of its own with a ``[frozen]`` table whose start is
release 1.3's final DEF; release 1.1's ``signoff/pwe_eco.toml`` (commit dd3d326) is the
pattern. Release 1.2 was a new layout of the same RTL, and release 1.3 changed the RTL (the
memory clock gates) with a new layout, neither by ECO. Releases 1.0, 1.1 and 1.2 are
rebuilt by ``make signoff`` in a checkout of their release commits, 0cf7abf, dd3d326 and
a8b8a72.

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
