Signoff-6: make signoff of release 1.3
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit ea85bce with an
empty build folder: synthesis of ``rtl/`` with the memory clock gates, the layout from
floorplan to GDS, the sign-off command on ``signoff/pwe.toml`` on 8 cores, and every own
check. The command wrote the new main figures to ``runs/signoff.csv``. ``make handoff
check_handoff`` then ran on the same build and failed (section "Hand-off"). The layout is signoff-5's with the ECO stage's
second electrical repair, which resized one hold buffer (cell area 20,604.471 against
20,604.456 um2).

Verdict
-------

::

    OPEN  goals        4 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The open goal is the row of ``tb/pending``: cell area 20,604 um2 against 20,000. The power
goal passes with 137.31 mW against 147.8, and the setup goal with 13.3 ps against 10.
Electrical, DRC, LVS, routing, the drop and every timing check pass. Every own check passes
(``signoff_figures``): scan shift of the 18 chains, no unknown after reset, the memories'
clocked cycles against their accesses, the floorplan and pin order on the placed and the
final DEF, the bank read slack (worst 98.9 ps, bank 1), the clock-path slew (52.0, 47.7 and
45.7 ps at SS, TT and FF in both modes against 60 ps), and the layout's cells against their
bars.

Timing at sign-off
------------------

=====  ===========  ==========  ==========  ==========
mode   check        SS          TT          FF
=====  ===========  ==========  ==========  ==========
func   setup (ps)   +13.3       +98.0       +129.8
func   hold (ps)    +20.5       +12.2       +7.7
shift  setup (ns)   +3.904      +3.925      +3.937
shift  hold (ps)    +20.5       +12.2       +7.7
=====  ===========  ==========  ==========  ==========

Power against release 1.2
-------------------------

Sign-off's power at TT on the workload, by class. The standard cells come from
``scripts/layout_cells.py`` on sign-off's instance table; release 1.2's column is run
release-1.2's.

==================================  ===========  ===========
class                               1.2 (mW)     1.3 (mW)
==================================  ===========  ===========
context memories (16), views        65.96        6.90
bank memories (16), views           65.66        8.90
free list and link (2), views       8.22         2.25
queue memories (2), views           8.22         0.66
memories, the specification's       81.00        81.00
figure
flops                               12.88        13.00
clock tree buffers                  12.90        12.53
clock gate copies and enable        0.92         1.01
buffers
clock gates of the netlist          0.19         0.21
memory clock gates                  none         0.05
context clock buffers               0.46         none
synthesized logic                   4.78         4.46
port buffers                        0.17         0.21
hold buffers                        0.18         0.17
setup rebuffering                   2.93         3.11
electrical repair                   2.68         2.65
rebuilt logic                       0.14         0.19
block                               267.30       137.31
==================================  ===========  ===========

The memories' views fall from 148.07 to 18.71 mW, and their leakage, 4.64 mW, stays. The
clock tree buffers include the 36 that the tree builder put after the memory gates, 0.11 mW
together. The plan's estimate was 137.8 mW.

The memories' clocked share of the cycles, from the toggle rates of their clock pins in
sign-off's workload activity, beside the counters of run access-1 (``make memory_toggles``):

===============  ========  ==================  ==================  ==================
class            memories  sign-off clocked %  counted clocked %   counted access %
===============  ========  ==================  ==================  ==================
context static   8         6.51                6.52                6.52
context state    8         8.34                8.35                8.35
bank             16        10.61               10.64               3.70
free list        1         24.68               24.75               24.75
link             1         24.80               25.98               25.98
queue            2         4.90                3.81                3.81
===============  ========  ==================  ==================  ==================

Sign-off runs the workload in Verilator on the final netlist with its own seed and over
27.4 us, the counters in the project's simulator on the RTL over 40,350 cycles, so the
traffic differs a little between them. The link and queue memories, which follow packets
rather than cells, differ most.

Clock tree
----------

``scripts/scan_links.tcl`` at SS, late arrivals at the register clock pins, and the clock
report's midpoints of early and late:

=================================  ======================  ======================
figure                             1.2 (release-1.2)       1.3 (signoff-6)
=================================  ======================  ======================
core clock insertion, SS, late     389.8 / 406.9 / 427.6   452.5 / 470.6 / 488.2
core clock, clock report, SS       364.2 / 380.2 / 400.5   425.5 / 441.0 / 457.7
memories' clock pins, SS           350.9 to 390.1          369.9 to 443.7
gates ahead of registers (ps)      49.0 mean, 167.0 max    47.1 mean, 186.2 max
chain links in one leaf            27,636 of 30,043        27,550 of 30,091
links with hold buffers            70                      76
=================================  ======================  ======================

The tree is about 60 ps deeper, because the tree builder balances it against the memory
gates' branches (runs gate-1 to gate-7). The 36 memory gates have no registers and are left
out of the gate lead.

Cells
-----

118,918 cells and 20,604 um2 (1.2: 119,342 and 20,576). The layout adds 24,169 buffers and
inverters (bar 25,000) and 3,588 hold buffers (bar 4,000), which end on register D pins
(1,945), memory pins (1,277), other logic (276) and scan SI pins (90). SLVT cells are 17.6%.

RTL changes against release 1.2
-------------------------------

==========================  ==================================================================
file                        change and reason
==========================  ==================================================================
``pwe_sram_256x128.sv``,    a ``pwe_clock_gate`` clocks the macro, enabled by ``ce`` with the
``pwe_sram_2048x39.sv``,    test enable on ``SE``: the views charge 1.345 pJ an edge whether or
``pwe_sram_256x64.sv``      not the memory is enabled (3.97 mW a memory, run release-1.2's
                            power table)
``pwe_sram_256x256.sv``     the same gate, enabled by a new input ``clock_en``
``pwe_bank.sv``             ``clock_en``: ``ce``, or a write in the last seven cycles, or
                            ``init_done`` low, with a three-bit window register; the bank
                            model's slot watch counts its clock edges as core cycles (run
                            gate-0)
``pwe.sv``                  ``init_done`` to each bank
==========================  ==================================================================

No port, register of the register map or cycle at the ports changed, and the revision stays
0x50570101. The whole difference, from ``git diff a8b8a72 -- rtl/``:

.. literalinclude:: signoff-6-rtl.diff
   :language: diff

Mutants
-------

The sign-off draw catches 29 of 30 and 20 of 20 in control logic. Two mutants fell in the
memory gates, the context state gate's enable inverted (17) and the queue memory's gated
clock stuck at 1 (18), and the bench caught both. The survivor is mutant 4 of the draw,
``~read_waited`` inverted in ``u_wxbar.urgent``, argued in ``tb/README.rst`` as before. No
mutant survived in a gate's enable logic. A gate held open, or a bank window held above zero,
would pass every bench run, since it is release 1.2's clocking (review finding G-4); ``make
memory_access`` fails on it, as it did on a copy with every gate enable tied high.

Hand-off
--------

``make handoff check_handoff`` built the views and checked them. The abstract, the views read
alone, both modes' constraints and every arc against sign-off passed, but the budget part of
the Liberty check failed at all three corners on the hold of input ports::

    FAIL pwe_slow_budgets: 1051 arcs judged, least margins: ... hold -7.6 ps (scan_in[0] hold)
    FAIL pwe_typical_budgets: 1051 arcs judged, least margins: ... hold -5.5 ps (scan_in[0] hold)
    FAIL pwe_fast_budgets: 1051 arcs judged, least margins: ... hold -8.0 ps (cell_data[101] hold)

Three scan inputs at SS and 41 inputs at FF, most of them ``cell_data`` bits, fall short by
up to 8 ps. The check holds each input's hold arc against the budget counted from the view's
least insertion delay, the arrival that a chip balancing its clock to the view's shortest
clock tree path would give. That is now a context memory's clock pin: the views give 347.9 to
446.4 ps at SS at a sharp edge (release 1.2: 334.5 to 395.3), so the least arrival lies
about 60 ps before the registers' mean, against about 25 ps in release 1.2, and inputs that
sign-off passes from the mean arrival fall short of hold from the least one.

A trial (run inputs-1) had the flow repair hold at the core clock's synchronous inputs
from the earliest memory clock pin once the tree is built, on this run's placement. It put
hold buffers on the inputs' setup paths: the flow ended at +1.5 ps of setup at SS, on
``pkt_ready`` into the output stage, against the 12 ps it aims at for the goal of 10 ps at
sign-off, with 3,660 hold buffers and 24,881 buffers and inverters added. The views' hold
budgets then passed at TT and FF, but at SS ``pkt_empty[2]``'s clock to output fell 0.8 ps
short against the views' longest clock tree path, and the cell bus setup came to 6.6 ps.
The window of an input or output between the two ends of the views' clock tree paths, 98.5 ps
at SS against 60.8 ps in release 1.2, is what the context memories' lead and the deeper tree
cost, and repair at the ports alone does not close it. The trial was not taken.

A second trial (run gate-8) moved the context memories' gates one level up the tree rather
than two, on the same placement, through routing, the ECO stage and the views. The views'
clock tree paths then spread 70.6 ps at SS (377.6 to 448.2 ps), and the budget check passed
at every corner, with 8.7 ps of input hold at FF at worst. But the context memories' data
pins took back their hold buffers: 4,583 hold buffers against the bar of 4,000, 25,468
buffers and inverters added against 25,000, and 20,731 um2 of cells. The flow's setup was
+12.0 ps. So the lead that keeps the hold buffers under their bar is what breaks the views'
budgets, and release 1.3 keeps the lead. The budget failure stays open in ``tb/pending``.

Not run here
------------

The mutant draws of seeds 2 to 4, the memory access counters on a netlist (they run on the
RTL) and the release run, which repeats this one from a clean clone of the release commit,
recorded on its own.
