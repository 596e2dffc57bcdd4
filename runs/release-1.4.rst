Release-1.4: the release run of release 1.4
============================================

A clean clone of the release commit f02eae6, with ``build/`` on a new empty folder, ran
``make signoff`` (67 minutes) and then ``make handoff check_handoff`` (15
minutes), with nothing from the working clone. CI run ci-18 ran on the same commit from
another clean clone beside it.

The synthesized netlist and the final DEF are identical to those of run signoff-9, and
sign-off's record check found every main figure as recorded::

    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults

The open goal is the row of ``tb/pending``, cell area 20,687 um2 against 20,000. The lock
check is not applicable in a clone outside the project's own checkout, where the locked
files are not at hand; it passed in run signoff-9. Every own check passed::

    PASS layout_cells: hold buffers 2987 (bar 4000), added buffers inverters 23727 (bar 25000)
    PASS clock_slew: slow func: worst 56.2 ps against 60 ps, 0 pins over, 2 clocks
    PASS memory_access: 36 memories, 40350 cycles, access rate 6.57 %, clock rate 6.57 %, ...
    PASS signoff_figures

``make handoff check_handoff`` passed every part, as on signoff-9's build: the abstract, the
views read alone, each corner's view within the port budgets from either end of its clock
tree paths and against sign-off's arcs, and both modes' constraints read alone. The least
margin is again 4.8 ps of input hold at FF::

    PASS pwe_fast_budgets: 1051 arcs judged, least margins: setup 140.4 ps (pkt_ready setup),
      hold 4.8 ps (cell_data[31] hold), ...
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, at
      ports 1.0 ps, no endpoint unconstrained
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, at
      ports 1.0 ps, no endpoint unconstrained
