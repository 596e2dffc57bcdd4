# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

This is release 1.2, revision 0x50570101 of the block. It has release 1.1's function, ports,
pins, outline and constraints (`doc/interface.rst`, "Revisions", gives what 0x50570101
changed against 1.0), with ECO 1's change now part of the locked RTL. What changed is the
layout, which adds far fewer cells to the synthesized netlist (`doc/plan.rst`, section "Area
and power"): the scan chains are ordered along the clock tree once it is built, so that
neighbours hang from one leaf; the context memories are clocked a buffer ahead of their
registers; global placement keeps none of its own repairs; and hold repair may use the
kit's delay cells. Against 1.1 the standard cells fall from 145,350 to 119,342 and from
22,797 to 20,576 um2, the hold buffers from 23,698 to 3,981, and the power at TT on the
workload from 269.2 to 267.3 mW.

One `make signoff` from an empty build folder synthesizes `rtl/`, lays out release 1.2,
runs the sign-off command on `signoff/pwe.toml` and then the project's own checks. It ends in
**SIGNOFF OPEN**: every check passes but the release's goals on cell area and power, which
stand in `tb/pending` with their figures and causes, so release 1.2 is **not signed off**.
Every own check passes. `make handoff` builds the hand-off views from the layout, and `make
check_handoff` passes on them.

## Targets and results

Every figure is that of run `release-1.2` (`runs/release-1.2.rst`), which ran `make signoff`
and `make handoff check_handoff` once from a clean clone of the release commit a8b8a72, with
`build/` on a new empty folder. It rebuilt the layout of run `signoff-4` exactly (the same
final DEF) and repeated its figures.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +14.5 ps |
| hold at SS, TT and FF | slack at least 0 | +7.9 ps (FF) |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36 slack items) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met (sdc and slack checks) |
| bank read path, each bank | 5 cycles, no multicycle | worst +72.5 ps (banks 0 to 3) |
| throughput | at most 4.0 core cycles a cell | 4.000 |
| static IR drop from the bumps | 3% a rail | VDD 1.44%, VSS 1.36% |
| clock-path slew, every tree pin | 60 ps, each corner and mode | 53.0, 46.5 and 45.9 ps at SS, TT and FF, both modes |
| SLVT share | at most 28% of cells | 15.9% |
| starting utilization | 56% | 56.0% (59.4% as routed) |
| outline | about 1.7:1, long edge south, fixed at RTL freeze | 529.362 x 313.470 um die, 165,939 um2 (goal at most 165,940) |
| cells | about 85,000 | 93,568 synthesized, 119,342 routed |
| router violations | none | 0 |
| DRC | no class beyond a stock block's | pass |
| LVS | clean | pass |
| scan | full scan, 18 chains | all 18 shift; every `scan_out` known after reset |
| hand-off views | read alone by an integration tool, no correction at the chip | abstract, Liberty at three corners with every arc no better than sign-off by more than 0.5 ps, and both modes' SDC pass `make check_handoff` |

The release's own targets, beside release 1.1's figures (run release-1.1):

| target | bar or goal | release 1.1 | release 1.2 |
|---|---|---|---|
| cell area (sign-off goal) | at most 20,000 um2 | 22,797 um2 | **20,576 um2, open** |
| power at TT, workload (sign-off goal) | at most 264 mW | 269.2 mW | **267.3 mW, open** |
| setup at SS (sign-off goal) | at least +10 ps | +13.1 ps | +14.5 ps |
| hold at every corner and mode | at least 0 | +9.9 ps | +7.9 ps |
| hold buffers (own check) | at most 4,000 | 23,698 | 3,981 |
| buffers and inverters added by the layout (own check) | at most 25,000 | 50,796 | 24,337 |
| core clock insertion at SS | none | 409 to 438 ps | 390 to 428 ps |
| clock gates ahead of their registers at SS | none | 44.9 ps mean | 49.0 ps mean |

## Status

Closed:

- Specification (`doc/plan.rst`, with the section "Area and power"), interface description
  (`doc/interface.rst`), review table (`doc/design_review.rst`, with the reviews of ECO 1
  and of release 1.2's plan), the functional ECO method (`doc/eco.rst`), a one-page
  floorplan note with each bank's placement and read slack (`doc/floorplan.rst`) and
  integration notes (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, with revision 0x50570101, locked.
- Reference model and self-checking testbench (`tb/README.rst`): the twelve runs pass;
  coverage 99.5% of lines and 99.3% of branches; mutants 29 of 30 and 20 of 20 in control
  logic in the sign-off draw.
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL, and the routed netlist to the synthesized one.
- Floorplan, grid fed from the plan's bumps, scan (16 core and 2 fabric chains, ordered
  along the clock tree, each ending on a flop known after reset), clock trees, routing with
  no router violation, the ECO stage, GDS and hand-off views.
- CI: `make check` passes from a clean clone with an empty home folder, 7 of 7 steps in 13
  minutes (run ci-10, commit f0b5775; runs ci-8 and ci-9 on e8e60a7 and 0ec3c6b gave the
  same). The commits after the release commit change comments, records and the own link
  script, not the layout.

Open:

- Cell area 20,576 um2 against the goal of 20,000 and power 267.3 mW against 264, after
  runs area-12 to area-20 (`tb/pending`). Flops and synthesized logic are 86% of the area,
  and the flops and clock tree leaves 25.8 of the cells' 38.2 mW. Smaller leaf buffers read
  264.4 mW but broke the clock-path slew limit and both own bars (run area-17).

Known weaknesses:

- The hold buffer count has 19 to spare against its bar of 4,000, so a small change of the
  layout can cross it.
- The context memories are clocked about one buffer ahead of their registers. Their write
  paths pay for it in setup, and the tree's clock report is their only check beyond
  sign-off's timing.
- The flow repairs hold to 5 ps at register ends, from 10 ps in 1.1, and sign-off reads
  +7.9 ps at FF. Flat timing of a chip read hold inside a block a few ps worse than the block
  alone, so the margin left for that is smaller than in 1.1.
- The bound of the write crossbar has no margin: at four and eight engines the worst wait
  equals `2 * ENGINES` cycles.
- Draws of the mutant check with seeds 0 to 4 on release 1.0 leave 18 survivors. Three are
  now caught, thirteen are argued in `tb/README.rst` with an assertion each, and five change
  only timing or the order of packets of different engines, which the testbench does not
  judge. The draw of seed 1 catches 25 of 30, one short of the bar (run mutants-eco1-1); the
  sign-off draw passes. Seeds 2 to 4 were not drawn on revision 0x50570101.
- The assertions that some arguments rest on are bound into the RTL in the project's own
  simulator runs (`tb/pwe_probes.sv`), not in the sign-off bench, which stays at the ports.
- The testbench cannot see whether a refused commit takes an engine operation, a refused
  commit meeting a reset, or the refusal's latency; the netlist rests on the equivalence
  checks there.
- The functional ECO stage's own cone copy, used where the router has no netlist update,
  added 64 cells and removed 60 for ECO 1, over that ECO's goals (review finding E1-3).
- That a chain's last flop stays known after reset rests on the reset testbench; the
  stitching proves only that it is known while reset is held.
- `pkt_ready` reaches the output stage's clock-gate enables through logic, which is the
  worst setup path of every layout (+14.5 ps).
- The router's own extraction reads setup and hold a few ps away from sign-off's; the ECO
  stage aims 12 ps of setup and 5 ps of hold past zero on it, with 3 ps more hold at memory
  clock pins.
- The Liberty views' delay arcs are scaled by the constraints' derates after the router
  writes them, because its model leaves the derates out of delays. Their clock tree path
  arcs keep the nominal insertion delay.
- The kit's clock gate Liberty leaves gated registers unclocked in scan shift under
  OpenSTA; the hand-off check and sign-off read a run-time copy without that condition.
- The drop was judged at the typical corner from the workload's activity, as the sign-off
  command does.
- The Liberty check reads the functional constraints' budgets through stand-ins for the
  commands that set budgets and exceptions, and passes over any other command. An exception
  added later on a port in a command it does not know would go unseen by its budget part,
  though not by its comparison with sign-off or by the hand-off constraint check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | reference model |
| `tb/` | testbench, probes, memory and clock gate models, scan and reset benches, crossbar proof |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout and hand-off scripts, one a stage, the south pin list and its generator |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | everything that names the team's tools, with their versions and the step each runs |
| `doc/` | specification, interface, floorplan note, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs the tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, SBY and
the `signoff` command, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`build/` holds every result and is never committed. A stage runs again when the content of
one of its inputs changes.

    make synth          # synthesis and its reports
    make place          # floorplan, scan, grid and placement
    make final          # clock trees, chains along the tree, routing, ECO stage and GDS
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC in build/pwe/handoff
    make check_handoff  # the hand-off views read alone and against the last sign-off run
    make bench          # every testbench run in the simulator
    make prove          # the write crossbar's grant bound, about 25 minutes
    make signoff        # the layout from nothing, the sign-off command and the own checks

Releases 1.0 and 1.1 are rebuilt by `make signoff` in a checkout of their release commits,
0cf7abf and dd3d326; their records are `runs/release-1.0.rst` and `runs/release-1.1.rst`.

The test command, which CI runs, is `make check`.
