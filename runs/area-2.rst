Area-2: repairs that spend slack on area
========================================

A router setting lets the timing-driven placement and setup repair give slack beyond the
target back for area and power (``tools/README.rst``, section "Settings of the area
trials"). The trial set it at placement, the clock
tree and routing, with release 1.1's flow otherwise.

======================  ========  ========
figure                  area-0    area-2
======================  ========  ========
standard cells          144,995   141,626
cell area (um2)         22,654    22,527
SLVT share              19.3%     23.2%
setup at SS, flow (ps)  25.7      22.6
hold at FF, flow (ps)   10.1      10.1
======================  ========  ========

It saved 127 um2 and raised the SLVT share by four points. The router's power estimate with
a fixed input activity rose from 407 to 421 mW. We do not take it.
