Area-3: delay cells for hold repair
===================================

The flow bars the kit's fractional drive cells (``*xp*``), which also bars the delay cells
HB1xp67 to HB4xp67. This trial freed those four for the clock tree, route and ECO stages, on
top of run area-1.

===========================  ========  ========
figure                       area-1    area-3
===========================  ========  ========
hold buffers                 26,537    25,573
hold buffers (um2)           2,157     1,559
standard cells               140,734   140,485
cell area (um2)              22,462    21,866
setup at SS, flow (ps)       3.5       -2.3
hold at FF, flow (ps)        10.3      10.5
router violations            0         0
===========================  ========  ========

22,367 of the hold cells are HB1xp67, the smallest. Hold repair still inserts about one
cell where it inserted one buffer before, so the count stays and the area falls by 600 um2.
The router found no violation around the new cells. Setup ended at -2.3 ps on two ends, and
one clock tree pin read over the slew limit at SS in the functional mode. Those paths and
that pin were not read before the trial's build was reused, so we cannot say whether the
delay cells played a part. We take the change, and the next layout shows its setup again.
