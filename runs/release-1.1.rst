Release 1.1: the clean run
==========================

Run release-1.1 is the release run of commit dd3d326, which declares release 1.1. In a
clean clone of that commit, with ``build/`` on a new empty folder, we ran ``make signoff``
and then ``make handoff check_handoff``, each once. ``make signoff`` rebuilt release 1.0 and
ECO 1 from the RTL, ran the sign-off command on both configurations and the own checks on
both layouts, and took 106 minutes. ``make handoff check_handoff`` took 23
minutes. Both passed, and the work tree was unchanged afterwards.

Release 1.0
-----------

The rebuilt release 1.0 repeated every figure that run release-1.0 recorded::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2242 s
    PASS  drc          3 of 3 items passed, 2728 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock now holds ``rtl/`` as well as the limits, and the project's RTL equals it.

ECO 1
-----

The ECO stage made the same change as run eco1-1 (17 cells added, 1 removed, 8 new cells
resized, 248 fill cells moved aside, 0 router violations), and the sign-off command repeated
the figures that run signoff-eco1-1 recorded::

    PASS  bench        16 of 16 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  frozen       7 of 7 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2534 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cell=4 synth_cells=93568 die_area_um2=1.6594e+05
             cell_area_um2=22797 wire_length_um=2.3918e+06 power_mw=269.21
             setup_slack_ns=0.013143 hold_slack_ns=0.009924
    SIGNOFF PASS pwe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench item counts the 12 runs of the patched copy and its four build and model items;
``commit_ranges`` now includes the state word 3 writes of review finding E1-1. The frozen
check: 17 cells added, 1 removed, 0 resized, 0 moved and 53 nets rerouted, against goals of
40, 10 and 200. Coverage of the patched RTL is 99.5% of lines and 99.3% of branches, and the
mutants 29 of 30 and 20 of 20, with the release's one survivor in ``pwe_wxbar``.

Sign-off's slack in ps, release 1.0 and ECO layout, from the two reports of this run:

======  ==================  ==================  ==================  ==================
corner  setup func, 1.0     setup func, ECO     hold func, 1.0      hold func, ECO
======  ==================  ==================  ==================  ==================
SS      +13.4               +13.1               +22.0               +22.0
TT      +85.1               +84.5               +13.9               +13.9
FF      +121.8              +123.6              +9.9                +9.9
======  ==================  ==================  ==================  ==================

The shift mode reads the same in both layouts: setup +3,906.6, +3,928.1 and +3,939.9 ps
and hold +22.0, +13.9 and +9.9 ps at SS, TT and FF. The worst setup path of both layouts is
``pkt_ready`` into an output stage clock gate. The ECO did not touch its wires, and the
0.3 ps comes from the extraction of neighbouring nets.

The own checks passed on both layouts with the same figures, the SLVT count aside:

==========================  ======================================================
check                       result, ECO layout
==========================  ======================================================
floorplan and settings      pass, starting utilization 56.0%, 60.8% as routed
SLVT share                  27,119 of 145,350 cells, 18.7% (1.0: 27,115 of 145,334)
drop                        VDD 1.43%, VSS 1.51%
bank read slack             worst +79.2 ps (banks 4 to 7), no bank negative
clock-path slew             55.6, 48.0 and 46.8 ps at SS, TT and FF, both modes
scan shift                  18 chains
unknowns after reset        none on 29 outputs, the 18 scan outputs among them
south pin order             396 pins as in ``flow/pins.csv``
==========================  ======================================================

Hand-off of release 1.1
-----------------------

``make handoff`` wrote the views of release 1.1 from the ECO layout in
``build/pwe/eco/handoff``, and ``make check_handoff`` judged them against this run's
sign-off of the ECO layout:

==========================  ======================================================
check                       result
==========================  ======================================================
abstract                    south order and layers as specified, VDD and VSS on
                            M9, M1 to M9 blocked over the outline
read by a top               abstract and slow view with the kit's views alone,
                            every port timed
Liberty, port budgets       1,051 arcs at each corner; least margins at SS: setup
                            19.0 ps (``pkt_ready``), clock to output 76.4 ps
Liberty against sign-off    1,053 arcs at each corner, none better for the chip
                            than sign-off by more than 0.5 ps; the widest margins
                            -0.2 to +0.9 ps
functional constraints      sign-off's slow slack at every endpoint, 0.00 ps apart,
                            no endpoint unconstrained
scan shift constraints      the same, 0.01 ps apart at most
==========================  ======================================================

The least budget margin of the views is the fast corner's output hold, 7.1 ps at
``pkt_data[160]``. On the unscaled views of the release 1.0 database it was 23.3 ps; the
early derate takes the difference.

Not run in this run: ``make prove`` (run formal-1, unchanged by the ECO), mutant draws with
other seeds, and CI, which ran from clean clones of dd3d326 (run ci-5) and of 4fd1446, which
adds the flow check on the ECO layout (run ci-6).
