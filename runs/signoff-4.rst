Signoff-4: make signoff of release 1.2
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit f6b2025 with an
empty build folder: synthesis of ``rtl/``, the layout from floorplan to GDS, the sign-off
command on ``signoff/pwe.toml`` on 8 cores, and every own check. The layout is that of run
area-18. The command wrote the new main figures to ``runs/signoff.csv``. ``make handoff
check_handoff`` then ran on the same build.

Verdict
-------

::

    OPEN  goals        3 of 5 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The two open goals are the rows of ``tb/pending``: cell area 20,576 um2 against 20,000, and
power 267.3 mW against 264. The setup goal of 10 ps passes with 14.5 ps. DRC, LVS, routing,
the drop and every timing check pass. Every own check passes (``signoff_figures``): scan
shift of the 18 chains, no unknown after reset, the floorplan and pin order on the placed
and the final DEF, the bank read slack (worst 72.5 ps, banks 0 to 3), the clock-path slew
(53.0, 46.5 and 45.9 ps at SS, TT and FF in both modes against 60 ps), and the layout's
cells against their bars.

Timing at sign-off
------------------

=====  ===========  ==========  ==========  ==========
mode   check        SS          TT          FF
=====  ===========  ==========  ==========  ==========
func   setup (ps)   +14.5       +88.2       +126.3
func   hold (ps)    +23.5       +13.1       +7.9
shift  setup (ns)   +3.867      +3.905      +3.926
shift  hold (ps)    +23.5       +13.1       +7.9
=====  ===========  ==========  ==========  ==========

The worst setup path is ``pkt_ready`` into the packet bus clock gate, as on 1.1 (+13.1 ps
there).

Cells, area and power against release 1.1
-----------------------------------------

Both columns come from ``scripts/layout_cells.py`` with sign-off's instance power at TT on
the workload (1.1: run cells-1 on run release-1.1's ECO layout).

=============================  ==============  ==============  ==============
class                          cells 1.1/1.2   um2 1.1/1.2     mW 1.1/1.2
=============================  ==============  ==============  ==============
flops                          30,061/30,061   11,076/11,012   13.05/12.88
clock gates of the netlist     178/178         53/53           0.20/0.19
synthesized logic              58,977/61,379   6,534/6,704     4.13/4.78
port buffers                   526/526         40/32           0.23/0.17
clock tree buffers             2,717/2,568     559/527         13.82/12.90
clock gate copies              874/795         255/233         1.01/0.89
clock gate enable buffers      246/199         34/18           0.06/0.03
hold buffers                   23,698/3,981    1,950/265       0.86/0.18
setup rebuffering              23,873/10,547   1,831/745       6.11/2.93
electrical repair              1,402/6,837     153/739         0.59/2.68
rebuilt logic                  2,581/2,055     302/236         0.19/0.14
context memory clock buffers   0/16            0/4             0/0.46
standard cells                 145,350/        22,797/         40.24/38.24
                               119,342         20,576
=============================  ==============  ==============  ==============

The memories draw 148.07 mW by their Liberty views and 81 mW by the specification's figures,
so the block draws 267.30 mW against 269.21 mW. The hold buffers end on scan SI pins (80),
register D pins (1,562), memory pins (2,174) and other logic (165). Against the synthesized
netlist the layout adds 24,337 buffers and inverters (bar 25,000) and 3,981 hold buffers
(bar 4,000).

Clock tree
----------

``scripts/scan_links.tcl`` at SS on both layouts, late arrivals at the register clock pins:

=============================  ======================  ======================
figure                         1.1 (release-1.1)       1.2 (signoff-4)
=============================  ======================  ======================
core clock insertion, SS (ps)  408.9 / 422.8 / 438.3   389.8 / 406.9 / 427.6
gates ahead of registers (ps)  44.9 mean, 180.8 max    49.0 mean, 167.0 max
gates: netlist / copies        178 / 874               178 / 795
chain links in one leaf        10,501 of 30,043        27,636 of 30,043
links with hold buffers        11,934                  70
=============================  ======================  ======================

Not run here
------------

The release run that repeats this one from a clean clone of the release commit, and CI, are
recorded on their own.
