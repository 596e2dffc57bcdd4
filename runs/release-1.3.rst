Release-1.3: the release run of release 1.3
===========================================

We cloned the release commit a738ddc into a new folder, pointed ``build/`` at a new empty
folder, and ran ``make signoff`` and then ``make handoff check_handoff`` once, as the
README gives them. A first start on commit 29d6b2f was stopped when CI run ci-11 showed that
the sign-off command refused its two lists of open items; nothing of it is used here.

``make signoff``
----------------

It synthesized ``rtl/``, laid out the block, ran the sign-off command on
``signoff/pwe.toml`` on 8 cores and every own check, in 58 minutes, and exited 0::

    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The final DEF and the synthesized netlist are byte for byte those of run signoff-6, and
every figure of the record lies within its bounds. The open goal is the area row of
``tb/pending``: 20,604 um2 against 20,000. The lock check had nothing to compare in a clone
outside the project's own folder, where the locked files are not, and says so; it passed in
run signoff-6. The own checks all pass::

    PASS layout_cells: hold buffers 3588 (bar 4000), added buffers inverters 24169 (bar 25000)
    PASS bank_read_slack: worst 98.9 ps on bank 1, 0 of 16 banks negative
    PASS clock_slew: slow func: worst 52.0 ps against 60 ps, 0 pins over, 2 clocks
    PASS scan_shift: 18 chains
    PASS x_after_reset: rtl, netlist
    PASS memory_access: 36 memories, 40350 cycles, access rate 6.57 %, clock rate 9.66 %,
      macro clock power 13.791 mW gated against 142.839 mW ungated
    PASS memory_toggles: 36 memory clock pins, sign-off's rising edges a cycle at 1.475 GHz
      beside the access counters' clocked cycles
    PASS slvt_share: 20908 of 118918 cells are SLVT, 17.6% (at most 28%)
    PASS ir_drop_VDD: 1.10% static drop (at most 3%)
    PASS ir_drop_VSS: 1.16% static drop (at most 3%)
    PASS scan_chains: 18 chains hold 30109 of 30109 scan flops

=======================  ==============  ==============
figure                   release-1.2     release-1.3
=======================  ==============  ==============
setup at SS              +14.5 ps        +13.3 ps
hold at FF               +7.9 ps         +7.7 ps
power at TT, workload    267.30 mW       137.31 mW
cell area                20,575.9 um2    20,604.5 um2
routed cells             119,342         118,918
wire                     2,470,077 um    2,455,271 um
=======================  ==============  ==============

``make handoff check_handoff``
------------------------------

It built the GDS, LEF, Liberty at three corners, netlist, SPEF and both modes' SDC from the
layout and checked them against this run's sign-off files, in 16 minutes, and exited 2 on
the budget part of the Liberty check, as in run signoff-6::

    PASS check_abstract
    PASS views_read: the abstract and slow view read with the kit's views alone, every port timed
    FAIL pwe_slow_budgets: ... hold -7.6 ps (scan_in[0] hold), clock_to_out 1.2 ps (pkt_valid clock_to_out) ...
    FAIL pwe_typical_budgets: ... hold -5.5 ps (scan_in[0] hold) ...
    FAIL pwe_fast_budgets: ... hold -8.0 ps (cell_data[101] hold) ...
    PASS pwe_slow_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS pwe_typical_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS pwe_fast_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained

The views' input hold, counted from their shortest clock tree path, misses the port budgets
by up to 8.0 ps; the row ``check_liberty_budgets`` of ``tb/pending`` gives the cause. The
arcs themselves agree with sign-off within 0.5 ps at every corner.
