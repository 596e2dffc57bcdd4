Release-1.3-2: the release run of release 1.3 with the memory lead cap
======================================================================

We cloned the release commit 9bb2390 into a new folder, pointed ``build/`` at a new empty
folder, and ran ``make signoff`` and then ``make handoff check_handoff`` once, as the
README gives them. The first release run of release 1.3 (run release-1.3, commit a738ddc)
came before the memory lead cap, and its views failed the budget part of the Liberty check;
this run replaces it.

``make signoff``
----------------

It synthesized ``rtl/``, laid out the block, ran the sign-off command on
``signoff/pwe.toml`` on 8 cores and every own check, in 64 minutes, and exited 0::

    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The tree stage put the same 11 buffers ahead of context gates as in run signoff-7, and the
final DEF and the synthesized netlist are byte for byte those of that run, so every figure
of the record lies within its bounds. The open goal is the area row of ``tb/pending``:
20,588 um2 against 20,000. The lock check had nothing to compare in a clone outside the
project's own folder, where the locked files are not, and says so; it passed in run
signoff-7. The own checks all pass::

    PASS layout_cells: hold buffers 3717 (bar 4000), added buffers inverters 24379 (bar 25000)
    PASS bank_read_slack: worst 83.4 ps on bank 0, 0 of 16 banks negative
    PASS clock_slew: slow func: worst 53.0 ps against 60 ps, 0 pins over, 2 clocks
    PASS scan_shift: 18 chains
    PASS x_after_reset: rtl, netlist
    PASS memory_access: 36 memories, 40350 cycles, access rate 6.57 %, clock rate 9.66 %,
      macro clock power 13.791 mW gated against 142.839 mW ungated
    PASS memory_toggles: 36 memory clock pins, sign-off's rising edges a cycle at 1.475 GHz
      beside the access counters' clocked cycles
    PASS slvt_share: 18799 of 119388 cells are SLVT, 15.7% (at most 28%)
    PASS ir_drop_VDD: 1.14% static drop (at most 3%)
    PASS ir_drop_VSS: 1.19% static drop (at most 3%)
    PASS scan_chains: 18 chains hold 30109 of 30109 scan flops

=======================  ==============  ==============  ==============
figure                   release-1.2     release-1.3     release-1.3-2
=======================  ==============  ==============  ==============
setup at SS              +14.5 ps        +13.3 ps        +11.9 ps
hold at FF               +7.9 ps         +7.7 ps         +8.0 ps
power at TT, workload    267.30 mW       137.31 mW       137.23 mW
cell area                20,575.9 um2    20,604.5 um2    20,587.9 um2
routed cells             119,342         118,918         119,388
wire                     2,470,077 um    2,455,271 um    2,460,859 um
views' budget check      pass            fail (8.0 ps)   pass (2.2 ps)
=======================  ==============  ==============  ==============

``make handoff check_handoff``
------------------------------

It built the GDS, LEF, Liberty at three corners, netlist, SPEF and both modes' SDC from the
layout and checked them against this run's sign-off files, in 21 minutes, and exited 0.
Every part passed, the budget part of the Liberty check included::

    PASS check_abstract
    PASS views_read: the abstract and slow view read with the kit's views alone, every port timed
    PASS pwe_slow_budgets: 1051 arcs judged, least margins: setup 13.2 ps (cell_data[39] setup),
      hold 5.2 ps (pkt_ready hold), clock_to_out 19.2 ps (pkt_valid clock_to_out), ...
    PASS pwe_typical_budgets: 1051 arcs judged, least margins: ... hold 5.4 ps (scan_in[0] hold), ...
    PASS pwe_fast_budgets: 1051 arcs judged, least margins: ... hold 2.2 ps (cell_data[110] hold), ...
    PASS pwe_slow_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS pwe_typical_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS pwe_fast_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained

The margins are those of run signoff-7. The least, 2.2 ps of input hold at FF, is small
(review finding G-7).
