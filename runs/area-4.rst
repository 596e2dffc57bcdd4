Area-4: scan chains ordered along the clock tree
================================================

The chains were stitched by location after the first global placement, before the clock
tree, so most neighbours hung from different leaves and gates. The derates on the uncommon
part of the tree then made up to 43.5 ps of hold skew at FF on a link whose flops have only
about 10 ps of hold between them (run cells-1). In this trial the chains are ordered again
right after clock tree synthesis (``flow/scan_reorder.tcl``), on release 1.1's flow
otherwise, from the placement of run area-0.

The reorder walks each clock tree depth first from its port, taking at each net the child
whose flops lie nearest to where the walk stands, and each leaf's flops in a
nearest-neighbour walk. The order is cut into the domain's chains at equal counts (1,871 or
1,872 flops on ``core_clk``, 56 on ``hclk``), and each chain ends on a flop known after
reset, taken from near either end of its part. The chains are traced afterwards from each
``scan_in`` to its ``scan_out`` through exactly their own flops.

========================================  ===========  ===========
figure                                    area-0       area-4
========================================  ===========  ===========
core links within one leaf                10,981       27,433
core links sharing neither leaf nor gate  17,078       1,108
hold buffers after the tree stage         11,633       4,550
hold buffers at the end                   24,872       6,980
hold buffers ending on scan SI pins       17,805       144
setup at SS, flow (ps)                    25.7         18.8
hold at FF, flow (ps)                     10.1         10.2
routed wire (um)                          2,353,964    2,396,342
========================================  ===========  ===========

The floorplan check (18 chains, every flop on one), the scan shift simulation of every
chain and the check for unknowns after reset pass on the final layout. The 135 SI pins that
keep hold buffers are 4 chain heads, where the first flop's clock comes after the mean
arrival that the input budget counts from, 38 links inside a leaf that sit at the 10 ps
margin, and 93 links between leaves with 8 to 26 ps of skew. Only 4 links have over 20 ps,
so a lockup latch would not pay.

Only 2 of the 18 chains find a flop known after reset in their own last leaf, since only
4,448 flops are known after reset and they sit in clusters. The others search up to 709
flops back, or reverse their part, and chain 14 takes one from the next part. Each such end
adds one link between leaves. The scan wire grows by about 42 mm, and a chain's first and
last flops can lie over 400 um from their ports, which the repair buffers. Setup at the end
is 7 ps lower, on a functional path of an engine's receive logic. We take the change.
