Signoff-8: the first make signoff of release 1.4, failed on the bench build
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit 779e64c with a new
empty build folder. The layout is the flow of run spares-6, and its final DEF is identical
to that run's.

Verdict
-------

::

    SIGNOFF FAIL pwe (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
      power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that builds the testbench failed in the same way::

    %Error: model/pwe_model.sv:70:5: Reference to 'static_cfg_t' before declaration

Sign-off builds the files that hold only packages first (``model/pwe_model.sv``,
``tb/pwe_tb_pkg.sv``) and then the design's files in the design file's order. The tie cell
wrapper ``pwe_tie`` had been put after the package in ``rtl/pwe_pkg.sv``, since the design
file's list of sources is locked and cannot name a new file, and with a module in it that
file no longer counted as a package file and came after the model that uses its types. The
project's own bench runs in the simulator, which take the design's order, had passed. Power,
the drop and the power goal failed for want of the workload's activity, and the own checks
``memory_toggles`` and ``layout_cells`` for want of sign-off's activity and instance power.

Every check that does not build the bench passed: lock, design, size, structure, placement,
grid, crossings, equivalence, LVS (with the spares' open outputs and tie nets), the RTL
check, macros, electrical, parasitics, corners, slack, routing, exceptions, clocks,
constraints, SDC and DRC. Of the own checks, the floorplan check, the clock-path slew (56.2,
45.5 and 44.7 ps at SS, TT and FF), scan shift, the reset simulations, the memory access
count and the pin order passed.

The wrapper moved beside the clock gate's in ``rtl/pwe_clock_gate.sv`` (commit 79c2123),
the package file is release 1.3's again, and the synthesized netlist is identical.
``signoff run --only lock,design,bench`` then passed, 16 of 16 bench items. The record that
this run wrote to ``runs/signoff.csv`` was not kept. Run signoff-9 repeats it.
