Release-1.2: the release run of release 1.2
===========================================

We cloned the release commit a8b8a72 into a new folder, pointed ``build/`` at a new empty
folder, and ran ``make signoff`` and then ``make handoff check_handoff`` once, as the
README gives them.

``make signoff``
----------------

It synthesized ``rtl/``, laid out the block, ran the sign-off command on
``signoff/pwe.toml`` on 8 cores and every own check, in 54 minutes, and exited 0::

    OPEN  goals        3 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 28 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults

The final DEF and the synthesized netlist are byte for byte those of run signoff-4, and
every figure of the record lies within its bounds. The open goals are the two rows of
``tb/pending``: cell area 20,576 um2 against 20,000 and power 267.3 mW against 264. The
own checks all pass::

    PASS layout_cells: hold buffers 3981 (bar 4000), added buffers inverters 24337 (bar 25000)
    PASS bank_read_slack: worst 72.5 ps on bank 0, 0 of 16 banks negative
    PASS clock_slew: slow func: worst 53.0 ps against 60 ps, 0 pins over, 2 clocks
    PASS scan_shift: 18 chains
    PASS x_after_reset: rtl, netlist
    PASS slvt_share: 18947 of 119342 cells are SLVT, 15.9% (at most 28%)
    PASS ir_drop_VDD: 1.44% static drop (at most 3%)
    PASS ir_drop_VSS: 1.36% static drop (at most 3%)
    PASS scan_chains: 18 chains hold 30061 of 30061 scan flops

=======================  ==============
figure                   release-1.2
=======================  ==============
setup at SS              +14.5 ps
hold at FF               +7.9 ps
power at TT, workload    267.30 mW
cell area                20,575.9 um2
routed cells             119,342
wire                     2,470,077 um
=======================  ==============

``make handoff check_handoff``
------------------------------

It built the GDS, LEF, Liberty at three corners, netlist, SPEF and both modes' SDC from the
layout and checked them against this run's sign-off files, in 19 minutes, and exited 0::

    PASS check_abstract
    PASS views_read: the abstract and slow view read with the kit's views alone, every port timed
    PASS pwe_slow_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS pwe_fast_against_signoff: 1053 arcs against sign-off's timing, tolerance 0.5 ps; 0 better for the chip
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, at ports 1.0 ps, no endpoint unconstrained

The arc margins equal those of run signoff-4 that the integration notes give (for example
``pkt_data[7]`` at SS, late 613.9 ps against 613.4 ps at sign-off).

Not run
-------

CI ran on the last code commit e8e60a7 (run ci-8), whose code this commit shares. No whole
sign-off ran beside this one.

