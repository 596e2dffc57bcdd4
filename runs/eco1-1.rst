ECO 1, first run: the ECO stage and its sign-off
================================================

Run eco1-1 is ``make eco_final`` with the ECO stage of commit 253a3c6, on the routed
database of release 1.0 rebuilt by ``make final`` in the same build folder. Run
signoff-eco1-1 is ``signoff run signoff/pwe_eco.toml -j 8 --record`` on its layout, then
``make eco_own``. The testbench patch of that sign-off run was the one before commit
c1927b1, which added the state word 3 writes of review finding E1-1; the layout does not
depend on it.

The change
----------

The difference job listed three register inputs, ``u_csr.refused``, ``u_csr.to_engine`` and
``u_csr.xrdata[0]``, with no point left open. The target netlist copied 64 cells, reused 25
and swept 60. The netlist update then added 17 cells and removed one, ``_122744_`` (an
OA21x2 of the old decode of ``refused`` and ``to_engine``). 243 fill cells near the new
cells made way, and 52 nets were rerouted. The ECO stage took 75 seconds.

Right after the change the stage read -150.4 ps of setup at the slow corner, on a path
through the new cells, which were still of the reference netlist's sizes and threshold
voltages. The repair resized 8 of the new cells and touched no start cell, and setup came
back to the release's +8.4 ps. Hold was unchanged throughout. The router found no violation.

======================  ==================  ===================  ==================
figure (ECO stage)      release 1.0         after the change     ECO layout
======================  ==================  ===================  ==================
setup, slow             +8.4 ps             -150.4 ps            +8.4 ps
hold, slow              +22.3 ps            +22.3 ps             +22.3 ps
hold, fast              +10.2 ps            +10.2 ps             +10.2 ps
slew, capacitance       0, 0                0, 0                 0, 0
======================  ==================  ===================  ==================

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 379 s
    PASS  frozen       7 of 7 items passed, 468 s
            note: placement: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 2937 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pwe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: 17 cells added, 1 removed, 0 resized, 0 moved and 53 nets
rerouted, against the goals of 40, 10 and 200. Ports, pins, pin order, outline and clock
tree are unchanged. Sign-off's slack by corner:

======  ==============  ==============  ==============  ==============
corner  setup func      hold func       setup shift     hold shift
======  ==============  ==============  ==============  ==============
SS      +13.1 ps        +22.0 ps        +3,906.6 ps     +22.0 ps
TT      +84.5 ps        +13.9 ps        +3,928.1 ps     +13.9 ps
FF      +123.6 ps       +9.9 ps         +3,939.9 ps     +9.9 ps
======  ==============  ==============  ==============  ==============

Release 1.0 read +13.4 ps of setup and +9.9 ps of hold in run release-1.0. The worst setup
path is the release's ``pkt_ready`` path, 0.3 ps apart, since its wires were not touched but
its neighbours' extraction moved a little. Coverage is 99.5% of lines and 99.3% of branches,
the mutants 29 of 30 and 20 of 20 on the patched RTL, with the release's one survivor in
``pwe_wxbar``. The own checks on the ECO layout all pass: bank read slack worst +79.2 ps
(bank 4), clock-path slew 55.6, 48.0 and 46.8 ps at SS, TT and FF in both modes, 18 chains
shift, no unknown output after reset, floorplan and south pin order as specified, SLVT
18.7%, drop 1.43% and 1.51%.

Not run here: the hand-off views of the ECO layout, and CI.
