Spare-check-1: spare cells and revision ties in the floorplan check
===================================================================

Release 1.4 adds clusters of spare cells, placed by a stage after global placement, and a
32-bit revision register whose bits each come from a tie cell of their own, with a spare tie
of the other value beside it (plan, section "Spare cells"). ``scripts/check_floorplan.tcl``
now judges them in five verdicts, on the placed and the final DEF, and compares every spare
with the spare stage's DEF, which it reads as text from ``SPARES_DEF``. The scan chain
verdict leaves the spare flops out of its count, and ``scripts/layout_cells.py`` counts spare
cells and revision ties as classes of their own, outside the buffers and inverters that the
layout adds.

=================  ================================================================
Verdict            Fails on
=================  ================================================================
spare_clusters     a cluster without the 13 roles and their masters, an input off
                   the cluster's own tie-low net, anything else on that net, a flop
                   clock on neither that net nor a clock, a connected spare output,
                   a spare of no known name
spare_reach        a cell of the function more than 50 um from the nearest cluster
                   centre (mean of the cluster's cell centres)
spare_patch        a cell of the function with fewer than 20 gates or 2 flops in
                   the clusters within 100 um
spares_unchanged   a spare moved, turned, resized, unfixed or gone, a spare that
                   the spare stage did not place, a missing or unparsed spare DEF
revision_ties      a bit without exactly one tie, a tie whose net has another
                   driver, no load or another bit, a bit whose own spare tie is
                   missing, of the same value, connected or beyond 20 um
=================  ================================================================

Cells of the function are every instance that is not a macro, spare, tap, filler or decap.
The tree stage moves each spare flop's clock pin from its tie net to the clock net of the
nearest register, gated or not. The verdict therefore takes a flop clock on the tie-low net
or on a net that leads back through buffers, inverters and clock gates to ``core_clk`` or
``hclk``, as the scan chain verdict traces clocks, and counts the flops on a clock.

Trial layout
------------

Run spare-check-1 ran the check on the layout of run spares-6 (the flow of commit 54aec52):
the spare stage's DEF, the placed DEF and the final DEF. The router ran it on 4 threads, as
the ``check_floorplan`` target does, in about 3 seconds a DEF. Both DEFs pass every verdict.

===================  ==========================================  ===============================
Verdict              Placed                                      Final
===================  ==========================================  ===============================
scan_chains          PASS, 30,061 of 30,061, 48 spare flops out  PASS, the same
spare_clusters       PASS, 48 clusters, 624 cells, 32 spare      PASS, the same, 48 spare flops
                     revision ties, no output connected, no      on a clock
                     spare flop on a clock
spare_reach          PASS, 46.0 um at worst, 110,760 cells       PASS, 46.0 um, 118,995 cells
spare_patch          PASS, at least 30 gates and 3 flops         PASS, the same
spares_unchanged     PASS, 656 of 656 in place                   PASS, the same
revision_ties        PASS, 32 bits, 0x50570101, own spare tie    PASS, the same
                     within 0.2 um
===================  ==========================================  ===============================

The revision read from the ties is the package's ``ID_VALUE``. The reach and patch figures
agree with a separate NumPy computation from the DEFs' component positions and the LEF sizes
(46.0 um, 30 gates, 3 flops on both DEFs). In the final DEF 39 of the 48 spare flops take
their clock behind a functional clock gate, the first two behind the context gates of
engines 0 and 1, and 9 from the ungated tree.

Bad inputs
----------

Each bad input is a copy of the placed DEF, or of the final DEF for the flop clock, with one
change, checked against the spare stage's own DEF. Every one exits 1. The FAIL lines are
below, paths cut to the file name and lists shortened.

=====================  ======================================================  ==================
Input                  Change                                                  Failing verdicts
=====================  ======================================================  ==================
moved                  spare_03_nand_0 one site east                           spares_unchanged
resized                spare_03_nand_0 to NAND2x2                              spare_clusters,
                                                                               spares_unchanged
removed                spare_03_xor and its pins                               spare_clusters,
                                                                               spares_unchanged
output connected       spare_03_buf Y added to net _000006_                    spare_clusters
input moved            spare_03_nand_0 B onto spare_04_low                     spare_clusters
flop clock open        spare_03_flop CLK off its clock net (final DEF)         spare_clusters
flop clock on data     spare_03_flop CLK onto net _000006_ (final DEF)         spare_clusters
cluster removed        cluster 22, nearest the die centre                      spare_reach,
                                                                               spares_unchanged
clusters thinned       the 8 clusters within 90 um of cluster 22               spare_reach,
                                                                               spare_patch,
                                                                               spares_unchanged
revision tie removed   bit 5's tie                                             revision_ties
two bits, one tie      bit 8's tie removed, its load on bit 0's net            revision_ties
two ties, one net      the nets of bits 0 and 8 joined                         revision_ties
spare tie far          spare_revision_05 30 um east                            revision_ties,
                                                                               spares_unchanged
revision tie far       bit 5's tie 40 um east                                  revision_ties
no SPARES_DEF          a file that does not exist, and the variable unset      spares_unchanged
broken spare DEF       one component line without its opening parenthesis      spares_unchanged
=====================  ======================================================  ==================

::

    FAIL spares_unchanged: 656 spares in 4_spares.def, 656 here, 1 changed {spare_03_nand_0 moved
      from ( 204714 25650 ) to ( 204768 25650 )}
    FAIL spare_clusters: ... 1 faults {spare_03_nand_0 is NAND2x2_ASAP7_75t_R}
    FAIL spares_unchanged: ... 1 changed {spare_03_nand_0 NAND2x1_ASAP7_75t_R now NAND2x2_ASAP7_75t_R}
    FAIL spare_clusters: 48 clusters of 13 roles hold 623 cells, ... 1 faults {cluster 03 lacks xor}
    FAIL spares_unchanged: 656 spares in 4_spares.def, 655 here, 1 changed {spare_03_xor removed}
    FAIL spare_clusters: ... 1 spare outputs connected, 1 faults {spare_03_buf/Y on _000006_}
    FAIL spare_clusters: ... 2 faults {spare_03_nand_0/B on spare_04_low}
      {spare_04_low reaches spare_03_nand_0/B}
    FAIL spare_clusters: ... 47 spare flops on a clock, ... 1 faults {spare_03_flop/CLK on nothing}
    FAIL spare_clusters: ... 47 spare flops on a clock, ... 1 faults {spare_03_flop/CLK on _000006_}
    FAIL spare_reach: 110760 cells of the function, nearest cluster centre 58.3 um at worst
      (limit 50 um), 1541 beyond: _144918_ at 58.3 um, _133634_ at 58.3 um, _133415_ at 58.3 um
    FAIL spare_patch: within 100 um of every cell of the function at least 10 gates (at _103118_)
      and 1 flops (at _103118_), limit 20 and 2, 1300 cells short
    FAIL revision_ties: 31 of 32 bits tied, revision 0x50570101, ... 1 faults {bit 5 has 0 ties}
    FAIL revision_ties: 31 of 32 bits tied, revision 0x50570001, ... 1 faults {bit 8 has 0 ties}
    FAIL revision_ties: 32 of 32 bits tied, ... 3 faults {bit 0 net _036966_ has 2 drivers and
      2 loads} {bit 8 net _036966_ has 2 drivers and 2 loads} {bits 0 8 share net _036966_}
    FAIL revision_ties: ... own spare tie of the other value within 30.2 um at worst (limit 20 um);
      1 faults {bit 5 spare_revision_05 at 30.2 um}
    FAIL revision_ties: ... within 39.9 um at worst (limit 20 um); 1 faults {bit 5 spare_revision_05
      at 39.9 um}
    FAIL spares_unchanged: spare stage DEF unreadable: couldn't open "no_such_4_spares.def": no such
      file or directory
    FAIL spares_unchanged: SPARES_DEF is not set
    FAIL spares_unchanged: spare stage DEF unreadable: spares_broken.def:123982: no placement in
      - spare_03_nand_0 NAND2x1_ASAP7_75t_R + FIXED 204714 25650 ) FS ;

Cell classes
------------

On the final DEF of run spares-6 against its synthesized netlist, ``scripts/layout_cells.py``
counts 656 spare cells (70.684 um2, 144 of them buffers and inverters) and 32 revision ties
(1.400 um2). The previous script put the spare buffers and inverters among the cells added
by the layout, the revision ties in the synthesized logic and the spare ties among the
added tie cells.

=========================  ========  ========
Figure                     Before    After
=========================  ========  ========
added buffers, inverters   23,871    23,727
hold buffers               2,987     2,987
tie cells (added)          328       200
other (added)              536       8
standard cells             119,651   119,651
=========================  ========  ========

Both bars pass on this layout. The power table and the sign-off report are from no run of
this layout, so the area, count and power comparisons with sign-off were not run. The 8
cells left in "other" are the tree stage's ``memory_clock*`` buffers, one an engine, which
the script has no class for.

Other scripts
-------------

* ``scripts/scan_links.tcl`` stopped on the final database of run spares-6 with "48 of
  30109 scan flops are on no chain". It now leaves the spare flops out and reads 30,061 scan
  flops on 18 chains.
* ``scripts/check_flow.tcl`` is unchanged. A spare flop left on its tie net after the tree
  is an unclocked register to the timer, and its flow_constrained verdict failed on a copy
  of the final database with the 48 clocks moved back there (49 faults, "There are 48
  unclocked register/latch pins"), as it should.
* ``scripts/scan_shift_trace.tcl`` counts SDFH flops only as a bound on the chain walk, and
  ``scripts/signoff_figures.py`` counts the spares among the cells for utilization and the
  SLVT share, as they are. The clock report counts the clocked spare flops among a clock's
  registers, which they now are. These are unchanged.

Not checked
-----------

* The do-not-touch mark, which a DEF does not carry.
* That a cluster's cells abut in one row. The verdicts judge the cluster by its centre.
* The ``check_floorplan`` target itself, which writes its logs into the build folder. The
  check ran by hand with the target's variables.
* Sign-off, and the scan shift and reset simulations on this layout.
