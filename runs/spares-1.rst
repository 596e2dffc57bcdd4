Spares-1 to spares-6: the spare stage and the clock tree
========================================================

Release 1.4 adds a spare stage after global placement (``flow/spares.tcl``): 48 clusters of
13 cells and a spare tie of the other value beside each of the 32 revision ties, locked and
marked do-not-touch (plan, section "Spare cells"). Every run here took the new RTL from
synthesis through the whole layout with ``make eco`` at four threads (routing at eight), in
one build folder, each from the stage that its change touched. The spare stage wrote the
same clusters in every run::

    48 clusters of 13 cells, 45 from the lattice, on 4935 sample points
    farthest sample from its nearest cluster 44.3 um, least clusters within 95 um 2

The spares changed the placement a little, and with it the tree, and the tree stage of
release 1.3 did not survive that. Most of this record is about the tree. Setup and hold are
the flow's final figures at SS and FF. Hold buffers are the cells named by hold repair in
the final DEF, which is what ``scripts/layout_cells.py`` counts against its bar of 4,000;
release 1.3 had 3,717 by the same count (run signoff-7).

=========  ==================================================  ======  =====  =======  =======  ======
run        tree stage and ECO                                  setup   hold   hold     cells    um2
                                                               ps      ps     buffers
=========  ==================================================  ======  =====  =======  =======  ======
spares-1   gates two levels up their own branch, back down     +13.6   +7.5   not      119,513  20,653
           while over 55 ps; spare flop clocks tied                            counted
spares-2   as spares-1, spare flops on ``core_clk`` before     +12.0   +7.4   4,975    122,208  20,928
           the tree; ECO sizes clock drivers
spares-3   gate on the nearest tree net two levels up          +12.0   +7.4   4,349    120,634  20,790
spares-3   an engine's two gates on a shared buffer beside     +12.5   +7.5   4,874    121,802  20,740
           them, fed three levels up
spares-4   shared buffer halfway to its feed; spare flops      ECO     7.3    2,798    119,772
           moved after the tree to the nearest leaf driver     stopped
spares-5   spare flops on the clock net of the nearest         +14.6   +5.9   2,802    119,466  20,676
           register
spares-6   as spares-5, ECO sizes clock drivers over 57 ps     +14.6   +7.0   2,987    119,651  20,687
=========  ==================================================  ======  =====  =======  =======  ======

Moved gates (spares-1)
----------------------

The tree stage of release 1.3 moves each context memory's gate two levels up its own branch
and stops when a moved gate's clock pin reads over 55 ps. On spares-1 it stopped::

    g_engine\[0\].u_engine.g_context\[0\].u_static.u_clock_gate.u_icg/CLK slew 103.1 ps
    Error: cts.tcl, 91 ... clock slew 103.113930 ps over 55 ps after the move

Seven gates of engines 0 to 3 had landed on ``clknet_leaf_8_core_clk``, whose driver stood
at (150.4, 114.2) um, 116 um from engine 0's static gate at (34.5, 111.5). The tree builder's
branches to the outer engines are long and thin, and the spares had moved them. A fallback
that took the worst gate one level down at a time, and at last to its leaf, finished the
stage, but three memories (engine 0's static, engine 1's state, engine 7's static) went
back to their leaves and lost their lead. Sign-off's constraint check wants ``check_setup``
clean, and with the spare flops' clocks tied it reported::

    Warning: There are 48 unclocked register/latch pins.

The layout equivalence job, register by register, gave no answer on this netlist
(``unmatched-registers``, 885 copies of clock gates without a partner) and proved the same
job's netlists of spares-2 and spares-6 equal. The cause was not found.

Spare flops in the tree (spares-2 and spares-3)
-----------------------------------------------

With the spare flops' clock pins on ``core_clk`` before the tree, the tree builder took them
as 48 sinks in places without other sinks, and the layouts of spares-2 and both spares-3
runs needed 4,349 to 4,975 hold buffers, over the bar. On the second spares-3 run the hold
buffers grew at flop data pins across the engines and the builder (``desc_data`` 771 against
143, ``u_wx.image`` 481 against 243, ``u_pack.partial`` 291 against 8, against release 1.3),
and hardly at the memories' pins (1,528 against 1,445). The memory gates' method changed between these runs
too, so the runs do not separate the two causes, but every layout with the flops in the
tree broke the bar and none with them out of it did.

Spares-2 also stopped in the ECO stage, on one trunk over the clock-path limit after
routing, which ``repair_design`` leaves alone::

    Pin clkbuf_3_0__f__036417_/A ^ (corner slow)
    max slew   60.00
    slew       63.10

A BUFx8 at (200.5, 25.4) um drives four buffers from 153 to 262 um along the south band. The
ECO stage now gives a tree buffer or clock gate the next size when one of its loads reads
over its aim; the BUFx8 became a BUFx12 and the pin met the limit.

Spares-3 tried the gates' lead two ways. Each gate on the nearest tree net two levels above
its leaf, from any branch, still left engine 0's gates at 87.9 and 73.1 ps and engine 7's
state gate at 66.2 ps, and those three went back to their leaves. The two gates of an engine on a shared BUFx16f beside them, fed from the
nearest net three levels up, kept engines 1 to 7 but read 125.5 ps at engine 0's buffer
input, and 76.1 ps one level lower, so engine 0's gates went back to their leaves.

Shared buffer halfway (spares-4 to spares-6)
--------------------------------------------

With the shared buffer placed halfway between its feed's driver and the gates, all eight
groups kept their feed three levels up, at 23.3 to 47.9 ps, and the spare flops, now moved
only after the tree, left it as the builder made it. The lead cap then put 32 buffers ahead
of the 16 gates. The flops' clock pins first went to the leaf of the ungated tree whose
driver was nearest: up to 39 um of new wire, three flops on one leaf, and after the ECO five
clock pins over the limit, the worst ``spare_08_flop/CLK`` at 92.1 ps. One flop to a leaf
took wires of up to 273 um, and the nearest register on the ungated tree lay up to 120 um
away, since most registers are behind clock gates. Both were stopped in the tree stage.
Spares-5 takes the clock net of the nearest register, gated or not (at most 53.1 um of new
wire), and left no pin over the limit, but one trunk at 59.3 ps at SS, into
``clkbuf_0__036515_``. Spares-6 has the ECO stage size clock drivers from 57 ps, 3 ps inside
the limit: two intake clock gates went from ICGx3 to ICGx4, the worst tree pin read 56.2 ps
and the worst clock pin 45.2 ps at SS::

    u_intake.g_entry[0].g_gate[2].u_gate.u_icg: from ICGx3_ASAP7_75t_L to ICGx4_ASAP7_75t_L
    u_intake.g_entry[4].g_gate[2].u_gate.u_icg: from ICGx3_ASAP7_75t_L to ICGx4_ASAP7_75t_L
    After the ECO: setup 14.624877 hold 7.04541015625 slew 0 capacitance 0

Spares-6 is the flow of commit 54aec52. Its floorplan check passes every verdict (run
spare-check-1), the layout netlist is proved equal to the synthesized one register by
register, and its bank read paths all meet setup. It was reviewed as spares-5's layout
(design review, findings S-1 to S-5).

Not run on these layouts: sign-off, the hand-off views, power. The spares-3 and spares-4
variants were not taken to a final database where the table says so.
