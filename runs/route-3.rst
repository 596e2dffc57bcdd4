Routing: first clean route
==========================

Run route-3 carried the fixes of route-2 through the whole flow. Global routing left no
edge short of tracks and 10 edges one track over the held-back capacity, detailed routing
took 58 s on eight threads (4.9 GB) and ended with no router violation, and the ECO stage
found nothing to repair.

=====================================  ============  ================
Figure                                 global route  after extraction
=====================================  ============  ================
Setup WNS, clocks, slow corner         -27.8 ps      +6.1 ps
Setup TNS, slow corner                 -117.2 ps     0
Hold WNS, fast corner                  +10.0 ps      +5.7 ps
Router violations                                    0
Cell area (no taps or fillers)                       21,877 um2
Cells                                                137,629
=====================================  ============  ================

The clock report found the core clock's insertion delay at 365 to 406 ps at the slow
corner, and the macros at 377 to 393 ps among the registers. The register clock pins'
slew was at most 47.4 ps at the slow corner and 36.6 ps at the typical one, but one
gated trunk reached 86.7 and 81.2 ps on the input of a buffer 129 um from its driver.
The SDC sets no clock-path slew limit, so nothing failed; route-4 builds the tree to a
limit all the same.

Every bank's read path met setup, the least by 98.4 ps (bank 13, at the pair register).
