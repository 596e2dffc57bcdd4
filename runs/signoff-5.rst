Signoff-5: first make signoff of release 1.3
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit dc0af69 with an
empty build folder: synthesis of ``rtl/`` with the memory clock gates, the layout with the
gates of run gate-4, the sign-off command on ``signoff/pwe.toml`` on 8 cores, and every own
check. The layout came out identical to gate-4's (118,918 cells, 20,604.456 um2).

::

    FAIL  electrical   3 of 13 items passed, 1088 s
            fail slew/func/SS: 1 pins over; worst hold200088/Y 0.5945 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold200088/Y 25.58 fF (at most 23.04)
    FAIL  goals        4 of 6 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row pwe:goals:power_mw: remove the row
    SIGNOFF FAIL pwe (not signed off): 26 passed; failed: electrical, goals

Every other check passed, and so did every own check: scan shift of the 18 chains, no
unknown after reset, the memory access bounds, the floorplan and pin order, the bank read
slack (98.9 ps), the clock-path slew (52.0 ps) and the layout's cells against their bars
(3,588 hold buffers, 24,169 buffers and inverters added).

==============================  =============
figure                          signoff-5
==============================  =============
power at TT, workload           137.31 mW
setup at SS                     +13.3 ps
hold at FF                      +7.7 ps
static drop                     1.16%
mutants, all and control        29 of 30, 20 of 20
==============================  =============

The one electrical failure is a hold buffer that the ECO stage's hold repair inserted, an
HB1xp67 at (251.1, 197.1) um that drives the queue memory's write data bit 33 about 100 um
away. The stage's own figures after the ECO showed one slew and one capacitance violation,
but it wrote the database anyway. It now repairs the limits again after the hold repair and
stops if any is left: on this run's routed database that resized the buffer, with setup
(+15.0 ps) and hold (+7.7 ps) in the flow unchanged.

The power goal passed, so the power row of ``tb/pending`` had to go, which the sign-off
command requires of a pending row that nothing fails under. The figures that ``--record``
wrote to ``runs/signoff.csv`` were not kept.
