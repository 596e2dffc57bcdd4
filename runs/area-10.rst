Area-10 to area-14: context memories clocked early
==================================================

The context memories are written from engine registers a few um away, so their data pins
took most of the memories' hold cells (run area-5). These runs clock the 16 context
memories ahead of their registers after clock tree synthesis, on area-5's flow with 11 ps
at the memory clock pins.

=======  ===================================  =======  ======  =====  ======  =====  =====
run      context clock                        cells    um2     hold   added   setup  hold
                                                                      bufinv  SS ps  FF ps
=======  ===================================  =======  ======  =====  ======  =====  =====
area-10  pin moved one level up (a)           -        -       -      -       -      -
area-11  pin moved two levels up (a)          -        -       -      -       -      -
area-12  own BUFx12 fed from two levels up    119,343  20,576  3,982  24,338  7.7    8.1
area-13  own BUFx12 fed from three levels up  119,188  20,730  3,707  24,066  22.8   7.3
area-14  as area-12, and no gate copies       120,587  20,500  5,529  26,327  -10.8  8.0
=======  ===================================  =======  ======  =====  ======  =====  =====

(a) stopped at the clock report: tree pins over the clock-path slew limit

Moved straight onto an upper net, a memory's clock pin loads a net that spans the leaves
below it: area-10 read 77.6 ps at a context memory's clock pin and 89.9 ps at a leaf
buffer's input at SS, against the 60 ps limit. A buffer of its own beside the pin keeps the
upper net's load to one input. Fed from two levels up it passes the clock report at every
corner and mode, and from three levels up three of these buffers' inputs read over the
limit. The tree builder's own way, a latency set on the pins and built as skew (``tools/README.rst``,
section "Settings of the area trials"), raised the whole core tree to 456 to 493 ps in a trial on one placement, and was not taken.

On area-12 the core clock reaches its registers 364.2 to 400.5 ps late at SS (mean 380.2),
and the memories 350.9 to 390.1 ps. The hold cells fall from 5,750 to 3,982 and the added
buffers and inverters from 25,921 to 24,338, both under their bars, with little room on the
hold bar. The worst bank read slack is 72.3 ps, on the west lower row. Without gate copies
(area-14) the gates stand earlier and setup ends at -10.8 ps, so the copies stay.

We take area-12's flow for release 1.2.

Two more attempts on area-12's flow looked for the rest of the area goal. Placement that
prices power, which lines registers up for their clock, started setup repair at -760.8 ps and ended with 20,878 um2 and 5,787 hold cells (run
area-15). Repairs that price one per cent of the period at 0.6% of area, half the router's default,
ended with 20,839 um2, an SLVT share of 26.1% and 4,309 hold cells (run area-16). Neither is
taken.

Sign-off's power and slack checks on area-12 (``signoff run --only power,slack``) read
267.3 mW, setup +9.1 ps at SS and hold +7.9 ps at FF. The worst setup path is ``pkt_ready``
into the packet bus clock gate of the builder, which stands about 134 ps ahead of its
registers, as on 1.1. The flow had read +7.7 ps, under the ECO stage's 8 ps aim. With the
ECO stage aiming at 12 ps the flow reads +12.0 ps at the same area and cell count (run
area-18), and 14 ps gave +14.2 ps. Leaf buffers of BUFx6f read 264.42 mW at sign-off, 2.9
mW under area-12, but failed the clock report and both bars (run area-17).

Area-17 followed three tree trials on area-12's placement, timed before repair (runs
cts-10 to cts-12): the router's clock power estimate at a fixed activity fell from 23.7 to
21.9 mW with BUFx6f leaf buffers, which also made fewer gate copies (410 against 973), while
BUFx4 leaves left 75.0 ps of slew at a register.

Two more trees looked for area-17's power without its faults, at three threads: BUFx8 leaf
buffers gave 3,281 tree buffers and stopped below the gate on global routes at -68.1 ps
(run area-19), and a buffer list of x6f to x12 made the tree 449 to 472 ps deep and left
one tree pin over the slew limit (run area-20). The power goal stays open.
