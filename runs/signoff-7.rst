Signoff-7: make signoff of release 1.3 with the memory lead cap
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit ec014cd with a
new empty build folder: synthesis of ``rtl/``, the layout from floorplan to GDS, the
sign-off command on ``signoff/pwe.toml`` on 8 cores, and every own check. The command wrote
the new main figures to ``runs/signoff.csv``. ``make handoff check_handoff`` then ran on the
same build (section "Hand-off").

The RTL, constraints and placement are signoff-6's (``4_place.def`` identical). The tree
stage now puts a buffer ahead of each moved context gate whose memory leads the registers'
mean clock arrival by more than its limit (``flow/memory_lead.tcl``, runs lead-1 to lead-4),
and 11 of the 16 got one. The final DEF is identical to run lead-3's.

Verdict
-------

::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The open goal is the row of ``tb/pending``: cell area 20,588 um2 against 20,000. The power
goal passes with 137.23 mW against 147.8, and the setup goal with 11.9 ps against 10, on
``pkt_ready`` into the packet stage's skid gate as before. Electrical, DRC, LVS, routing,
the drop and every timing check pass. Every own check passes (``signoff_figures``): scan
shift of the 18 chains, no unknown after reset, the memories' clocked cycles against their
accesses, the floorplan and pin order on the placed and the final DEF, the bank read slack
(worst 83.4 ps, banks 0 to 3), the clock-path slew (53.0, 46.1 and 44.7 ps at SS, TT and FF
in both modes against 60 ps), and the layout's cells against their bars.

Against signoff-6
-----------------

=============================================  ===============  ===============
figure                                         signoff-6        signoff-7
=============================================  ===============  ===============
setup, func, SS (ps)                           +13.3            +11.9
hold, func, FF (ps)                            +7.7             +8.0
power at TT, workload (mW)                     137.31           137.23
cells, cell area (um2)                         118,918, 20,604  119,388, 20,588
hold buffers (bar 4,000)                       3,588            3,717
buffers and inverters added (bar 25,000)       24,169           24,379
hold buffers at memory pins                    1,277            1,444
memory lead buffers                            none             11, 0.12 mW
SLVT cells                                     17.6%            15.7%
static drop, VDD and VSS                       1.10%, 1.16%     1.14%, 1.19%
bank read slack, worst (ps)                    98.9             83.4
core clock, clock report, SS (ps)              425.5 / 441.0    423.1 / 438.5
                                               / 457.7          / 455.2
memories' clock pins, SS (ps)                  369.9 to 443.7   382.6 to 445.8
clock gates ahead of registers, SS (ps)        47.1 mean,       47.1 mean,
                                               186.2 max        187.4 max
mutants, all and control                       29/30, 20/20     29/30, 20/20
=============================================  ===============  ===============

Sign-off's power at TT on the workload by class, the standard cells from
``scripts/layout_cells.py`` on sign-off's instance table:

==================================  ===========  ===========
class                               signoff-6    signoff-7
                                    (mW)         (mW)
==================================  ===========  ===========
context memories (16), views        6.90         6.90
bank memories (16), views           8.90         8.90
free list and link (2), views       2.25         2.25
queue memories (2), views           0.66         0.66
memories, the specification's       81.00        81.00
figure
flops                               13.00        12.83
clock tree buffers                  12.53        12.52
clock gate copies and enable        1.01         1.01
buffers
clock gates of the netlist          0.21         0.21
memory clock gates                  0.05         0.05
memory lead buffers                 none         0.12
synthesized logic                   4.46         4.39
port buffers                        0.21         0.21
hold buffers                        0.17         0.18
setup rebuffering                   3.11         3.17
electrical repair                   2.65         2.62
rebuilt logic                       0.19         0.22
block                               137.31       137.23
==================================  ===========  ===========

The memories' clock pins toggle as on signoff-6 (``make memory_toggles``: context static
6.51%, context state 8.34%, banks 10.61%, free list 24.68%, link 24.80% and queue 4.90% of
the cycles, against 6.52, 8.35, 10.64, 24.75, 25.98 and 3.81% counted in run access-1). The
lead buffers stand ahead of their gates, so they switch in every cycle.
The setup goal kept 1.9 ps of its margin, and the worst bank read moved to the stage from
the lower row registers to the builder's data register, where release 1.2 had it. The gate
lead comes from ``scripts/scan_links.tcl`` at SS, which also found 27,550 of 30,091 chain
links within one leaf and 83 links with hold buffers.

Hand-off
--------

``make handoff check_handoff`` built the views and passed every part: the abstract, the
views read alone, both modes' constraints against sign-off, every arc against sign-off at
each corner, and the budget part of the Liberty check, which failed on signoff-6::

    PASS pwe_slow_budgets: 1051 arcs judged, least margins: setup 13.2 ps (cell_data[39] setup),
      hold 5.2 ps (pkt_ready hold), clock_to_out 19.2 ps (pkt_valid clock_to_out), ...
    PASS pwe_typical_budgets: 1051 arcs judged, least margins: setup 83.6 ps (pkt_ready setup),
      hold 5.4 ps (scan_in[0] hold), ...
    PASS pwe_fast_budgets: 1051 arcs judged, least margins: setup 115.4 ps (pkt_ready setup),
      hold 2.2 ps (cell_data[110] hold), ...
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, ...
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, ...

The views' core clock tree paths run from 358.2 to 443.1 ps at SS and 252.1 to 309.7 ps at
FF at a sharp edge (signoff-6: 347.9 to 446.4 and 243.4 to 312.9). The earliest is engine 0's
state memory, which the tree stage left without a buffer at a lead of 21.5 ps on estimates
and which ends 28.3 ps ahead of the registers' mean at FF. The 2.2 ps of input hold at FF is
a small margin (review finding G-7).

Not run here
------------

The mutant draws of seeds 2 to 4 and the memory access counters on a netlist (they run on
the RTL). The release run repeats this one from a clean clone of the release commit and is
recorded on its own.
