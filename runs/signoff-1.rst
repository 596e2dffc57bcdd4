Sign-off run 1: the first whole run
===================================

Run signoff-1 is the first whole run of the sign-off command, ``signoff run
signoff/pwe.toml -j 8``, on the layout of run route-6 (commit 4c2685e, eight engines).
It took 52 minutes and at most about 24 GB. The verdict was SIGNOFF FAIL, with 22 checks
passed and 7 failed.

========================  =========  ==========================================================
check                     verdict    figure or first line
========================  =========  ==========================================================
slack, corners            pass       36 of 36 items; setup +1.9 ps, hold +7.0 ps at sign-off
clocks, sdc,              pass       16, 21, 19 and 3 items
constrained, exceptions
lvs, routing              pass       metal and vias traced to every pin; no router marker
rtl, structure            pass       final netlist against the RTL
bench, coverage,          pass       cycles per cell 4.0; coverage 99.5% of lines
mutants
power                     pass       268.6 mW at TT from the workload
crossings                 fail       two shift-mode entries for the resets match nothing
electrical                fail       10 ports meet logic with no buffer between
gatesim, equiv            fail       against a four-engine synthesized netlist (see below)
ir                        fail       VDD 3.75% (at most 3), 26.3 mV at a clock leaf buffer
drc                       fail       M4.S.2 (1,384) and M4.W.5 (14), all on macro pin edges
record                    error      no row in runs/signoff.csv yet
========================  =========  ==========================================================

Diagnosis and fixes:

- Crossings. Shift mode only shifts the scan chains and is not searched, so entries
  limited to it can match nothing. The two entries were removed.
- Electrical. The flow had no port buffers; the repair had buffered most ports on its
  own. Placement now buffers every port and takes the buffer off the inputs that
  nothing reads (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``), which otherwise left
  eight unconstrained endpoints.
- Gate simulation and equivalence. The layout was built from an eight-engine netlist
  while ``build/pwe/synth/pwe.v`` still held the four-engine one, so the synthesized
  netlist's ``ahb_stall`` run and the register comparison failed on the engine count
  alone. The gate simulation of the final netlist passed every run.
- Drop. The grid was fed along the whole of each M9 strap, and the worst drop sat at a
  leaf buffer of the core clock tree in the engine row, 26.3 mV against an average of
  4.1 mV. The next layout feeds the grid from the bumps of the plan and reinforces it.
- DRC. Every marker lies on the pin edge of a memory macro, where the router's M4 wires
  meet pins that the GDS does not hold, because the kit's memories have no layout.

The core reset's bound had 8.7 ps left in the flow's own timing and was widened to two
core periods, and a 60 ps clock-path slew limit was added to the constraints.
