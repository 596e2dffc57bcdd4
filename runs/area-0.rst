Area-0: release 1.1's flow on the release 1.2 netlist
=====================================================

Release 1.2 starts from the locked RTL, which now holds ECO 1's change, synthesized anew
(93,604 cells). We ran release 1.1's flow on it unchanged, floorplan to the ECO stage, as the
reference for the trials that follow. The figures are the flow's own, on the router's
extraction, at the commit after 56b2d05 that holds only the lock.

=========================  ========  =========  ===================================
figure                     1.1       area-0     note
=========================  ========  =========  ===================================
standard cells             145,350   144,995
cell area (um2)            22,797    22,654
hold buffers               23,698    24,872     17,805 of them end on scan SI pins
setup rebuffering          23,873    22,335     all but 3,317 from placement
SLVT share                 18.7%     19.3%
setup at SS, flow (ps)     8.4       25.7
hold at FF, flow (ps)      10.2      10.1
router violations          0         0
=========================  ========  =========  ===================================

The cell mix is 1.1's: the new netlist changes no cause. The placement log shows the same
pattern as on 1.1. Global placement reports 1,876 um2 (+10.6%) from its repair at the first
timing iteration and 1,761 um2 in all, and the setup repair after it starts from -462.6 ps
with ideal clocks and ends at -67.9 ps. The clock tree stage's repair ends at -11.8 ps,
and the ECO stage closes setup to +25.7 ps.
