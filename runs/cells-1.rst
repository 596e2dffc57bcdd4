Cells-1: what the layout adds to the synthesized netlist
========================================================

The ECO layout of run release-1.1 holds 145,350 standard cells and 22,797.3 um2 of them,
against 92,898 standard cells in the netlist it was built from. We measured where the
difference comes from with ``scripts/layout_cells.py``, at commit 8f5d381, on that layout,
on sign-off's instance power table of the same layout (TT, the workload test), and on the
placement, clock tree, route and final DEFs of release 1.0, which differ from 1.1 by the 17
cells of ECO 1. A cell's stage is the first of these DEFs that holds its name.

The reference netlist
---------------------

The ECO's synthesized netlist (93,604 cells) was synthesized anew from the 1.1 RTL, and its
numbered cells are not the layout's: 46,674 of the 88,707 names it shares with the layout
belong to another function. The script refuses such a netlist (exit 2). The layout was built
from the 92,934-cell netlist of run synth-2, and every figure below is against that one. Of
its cells 89,252 are still in the layout, 3,682 were removed by the repairs and 5 kept their
name with another function.

Cells, area and power by class
------------------------------

The area total equals sign-off's ``cell_area_um2`` of 22,797.288 um2 exactly, and the count
equals ``placed_cells``. Power is the table's, at TT with the workload's activity; the cell
total of 40.239 mW equals sign-off's clock, sequential and combinational power together.

=========================  =======  ========  =======  ==========================
Class                      Cells    um2       mW       First stage
=========================  =======  ========  =======  ==========================
Flops (synthesized)         30,061  11,075.6   13.046
Clock gates (synthesized)      178      53.4    0.195
Logic (synthesized)         58,977   6,533.6    4.131
Port buffers                   526      40.2    0.228  placement
Clock tree buffers           2,717     558.9   13.820  clock tree
Clock gate copies              874     255.4    1.012  clock tree
Clock gate enable buffers      246      33.9    0.055  clock tree
Hold buffers                23,698   1,949.6    0.862  10,132 / 7,936 / 5,630 (a)
Setup rebuffering, BUF       7,408     760.4    3.439  placement
Setup rebuffering, INV      16,465   1,070.7    2.672  placement
Electrical repair buffers    1,402     153.3    0.591  1,250 / 108 / 44 (b)
Rebuilt logic                2,581     302.0    0.189  1,223 / 899 / 459 (b)
Tie cells                      200       8.7    0.000  placement
ECO 1 cells                     17       1.6    0.000  final of 1.1
Standard cells             145,350  22,797.3   40.239
Memories (36)                   36  75,338.1  147.968
Taps and endcaps            19,550     570.1    0.000
=========================  =======  ========  =======  ==========================

(a) clock tree, route, ECO stage. (b) placement, clock tree, route.

The layout adds 56,134 cells and 5,134.7 um2. Of the synthesized cells, 31,259 changed their
master: 9,624 were sized up (+235.8 um2), 2,101 down, 19,529 changed threshold voltage alone,
and 24,010 changed threshold voltage in all. The 30,061 scan flops swapped in for plain flops
are not counted as resized. The table's memory power is 147.968 mW, while sign-off counts
228.968 mW, since it adds the memories' stated power to their Liberty figures.

Hold buffers
------------

====================  =====  =====  =====  ======  =====
Chain ends on         Clock  Route  ECO    All     mW
====================  =====  =====  =====  ======  =====
Scan flop SI          6,432  6,318  4,178  16,928  0.319
Flop D                  655    658    447   1,760  0.418
Inverter input        1,847    400    497   2,744  0.015
Macro pin             1,095    420    445   1,960  0.059
Other                   103    140     63     306  0.050
====================  =====  =====  =====  ======  =====

Seven hold buffers in ten are on the scan shift paths. The flow frees ``scan_en`` so that
shift paths get hold repair, and a flop's QN wired to its neighbour's SI has almost no delay
against a clock skew of up to 82 ps between registers. Of the 30,061 SI pins, 11,950 end a
hold chain, with 17,098 buffers and 5,148 buffer-to-buffer links::

    length  SI pins
    1          7748
    2          3370
    3           731
    4            88
    5            13

The inverters that end 2,744 hold chains feed 1,034 memory pins, so with the 1,960 buffers
that end on memory pins directly, the memories' inputs take close to a fifth of the hold
buffers. The 306 others end on buffers, other logic, a port or pins of several classes. Each stage repairs hold again, after the tree, on global routes and on extraction.
The logs report 9,984 hold buffers in the clock tree stage, 7,927 on global routes and
5,630 in the ECO stage, against 10,132, 7,936 and 5,630 new names in the DEFs.

Scan links and the clock tree
-----------------------------

``scripts/scan_links.tcl`` traced the 18 chains of the same layout in the router's timer,
one corner a session, on the router's extraction. For each QN-to-SI link it takes the two
flops' clock arrivals, the credit for their common clock path, the hold slack at SI and the
clock cells between the common point and each flop. The slack without the link's hold
buffers is an estimate (slack less the buffers' early delay). Times in ps::

    class (30,043 links)      links   with hold buffers   buffers   skew FF mean (max)   uncommon depth mean
    same leaf                10,501                  63        63          0.2 (1.9)    0
    same gate, other leaf     1,500                  13        13          3.4 (14.7)   1.2
    neither                  18,042              11,858    16,961         13.8 (43.5)   5.0

The tree is balanced (the skew without derates averages zero), so the skew between chain
neighbours is the 5 % derates on the uncommon part of the tree. The share of links with hold
buffers follows it: 1 % at an uncommon depth of 0, 43 % at 3 and over 90 % from 7 on. In the
class "neither", 1,474 links would miss hold at FF without their buffers and 5,870 would
keep less than 8 ps, so about 4,400 of the buffered links would keep 10 ps or more without
them. Shift mode at FF gives the same figures as the functional mode, since the hold check is
on one edge of one tree.

At SS the core clock reaches its 29,949 registers 408.9 to 438.3 ps late (mean 422.8),
and 275.4 to 303.2 ps at FF. The 1,052 clock gates (178 of the netlist and 874 copies)
stand on average 44.9 ps ahead of their registers at SS (16.9 to 180.8): the originals
77.7 ps, the copies 38.2 ps.

Setup rebuffering
-----------------

The 23,873 rebuffer cells sit on 9,228 original nets, traced back through added buffers and
inverters to the driver and forward to the loads. All of them appear first in the placement
DEF and none later.

===================  =====  ======  ===================  =====  ======
Fanout               Nets   Cells   Half perimeter       Nets   Cells
===================  =====  ======  ===================  =====  ======
1                    1,067   1,480  under 20 um            940   1,152
2-4                  3,786   6,118  20-50 um             1,333   2,007
5-16                 3,536   8,261  50-100 um            3,281   5,477
17-64                  613   2,047  100-200 um           2,039   5,088
over 64                226   5,967  over 200 um          1,635  10,149
===================  =====  ======  ===================  =====  ======

By driver, flops drive 13,182 of the cells, logic 8,421 and ports 2,270. By the loads'
module, g_engine takes 11,045, u_rxbar 3,185, g_bank 2,189, u_builder 2,080 and u_wxbar
888. In 1,960 nets no register was found within four levels of logic. The figures point to
wire length first: nets over 100 um carry 64 % of the cells. The largest trees are:

* ``scan_en``, 29,216 loads over 813 um, 2,254 cells. Its paths take ten cycles, so this tree
  answers fanout and slew, not setup.
* the read crossbar's select net ``_043281_``, 1,918 loads in u_rxbar, u_intake and
  g_engine over 423 um, 171 cells, and u_rxbar's ``row_loaded`` flops, 258 loads each over
  380 to 455 um.
* each engine's ``u_wx.second`` flop, 440 to 510 loads in u_wxbar over 230 to 280 um, about
  30 cells each.
* the core reset synchronizer, 1,340 loads over 647 um, 162 cells.

The placement log shows two steps that can add these cells. The timing-driven global
placement reports 1,966 um2 (+11.1 %) from its repair_design at the first timing iteration
and 1,793 um2 (+10.1 %) in all, close to the 1,831 um2 of the rebuffer cells. The setup
repair that follows, with ideal clocks and no margin, took WNS from -351.5 to -41.3 ps and
TNS from -348.6 to -2.1 ns, inserting 6,175 buffers, removing 8,762 and resizing cells
125,635 times. The repair's own report says that it stopped where a step gained less than it
cost and that room was not short. The scan_en tree suggests that the global placement's
fanout repair names its cells as rebuffering too, but this was not confirmed.

Bar check
---------

The hold bar and the bar on added buffers and inverters (layout minus netlist) fail on this
layout, exit 1::

    hold_buffers 23698 bar 4000 FAIL
    added_buffers_inverters 50796 bar 25000 FAIL

With bars of 30,000 and 60,000 both pass, exit 0. A truncated DEF gives exit 2.

Not measured
------------

* Which of the two placement steps made each rebuffer cell. The placement DEF is the first
  snapshot after both.
* The timing that each class buys. Only the scan links were timed.
* Resizing in between stages. Only the final master is compared with the synthesized one.
* The stage of the 1.1 layout's own cells, apart from the 17 of ECO 1, is taken from
  release 1.0's DEFs.
* Glitch power, which the table leaves out, and taps, fill and decaps, which it gives as
  zero.
