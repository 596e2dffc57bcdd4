# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

This is release 1.3, revision 0x50570101 of the block. It has release 1.2's function, ports,
pins, outline and constraints (`doc/interface.rst`, "Revisions", gives what 0x50570101
changed against 1.0). What changed is the clocking of the memories: each of the 36 memory
wrappers clocks its macro through a clock gate of its own, enabled by the memory's access
enable (`doc/plan.rst`, sections "Clocks" and "Memory clock gates"). The kit's memory views
charge a full clock edge whether or not the memory is enabled, so on the workload the
memories' views drew 142.8 mW of clock power in release 1.2, and 13.8 mW now. On compiled
memories that charge little for an unselected cycle the saving would be far smaller. A cell
buffer bank keeps its clock for the seven cycles after each write and through the table
clear, so that the testbench's bank model, which counts its clock edges as core cycles,
still judges every read at its true distance. Against 1.2 the block's power at TT on the
workload falls from 267.3 to 137.2 mW. The context memories stay clocked ahead of their
registers, and the tree stage delays those that lead by too much with a buffer ahead of their
gate, so that the hand-off views meet the port budgets (`doc/plan.rst`, "Memory clock
gates").

One `make signoff` from an empty build folder synthesizes `rtl/`, lays out release 1.3,
runs the sign-off command on `signoff/pwe.toml` and then the project's own checks. It ends in
**SIGNOFF OPEN**: every check passes but the goal on cell area, which stands in `tb/pending`
with its figure and cause, so release 1.3 is **not signed off**. Every own check of `make
signoff` passes. `make handoff` builds the hand-off views from the layout, and `make
check_handoff` passes on them.

## Targets and results

Every figure is that of run `signoff-7` (`runs/signoff-7.rst`), which ran `make signoff` from
an empty build folder in the working clone at commit ec014cd, and `make handoff
check_handoff` on the same build. Commits 01828ed and cc6e854 changed only how the tree stage
measures the memories' lead and finds the moved gates, and on the same placement its tree
stage writes the same DEF (runs lead-4 and lead-5).
Run `release-1.3-2` (`runs/release-1.3-2.rst`) ran the same from a clean clone of the release
commit 9bb2390 with `build/` on a new empty folder: it rebuilt the same final DEF, sign-off's
record check found every main figure as recorded, and `make check_handoff` passed.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +11.9 ps |
| hold at SS, TT and FF | slack at least 0 | +8.0 ps (FF) |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36 slack items) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met (sdc and slack checks) |
| bank read path, each bank | 5 cycles, no multicycle | worst +83.4 ps (banks 0 to 3) |
| throughput | at most 4.0 core cycles a cell | 4.000 |
| static IR drop from the bumps | 3% a rail | VDD 1.14%, VSS 1.19% |
| clock-path slew, every tree pin | 60 ps, each corner and mode | 53.0, 46.1 and 44.7 ps at SS, TT and FF, both modes |
| SLVT share | at most 28% of cells | 15.7% |
| starting utilization | 56% | 56.0% (59.4% as routed) |
| outline | about 1.7:1, long edge south, fixed at RTL freeze | 529.362 x 313.470 um die, 165,939 um2 (goal at most 165,940) |
| cells | about 85,000 | 93,140 synthesized, 119,388 routed |
| router violations | none | 0 |
| DRC | no class beyond a stock block's | pass |
| LVS | clean | pass |
| scan | full scan, 18 chains | all 18 shift; every `scan_out` known after reset |
| hand-off views | read alone by an integration tool, no correction at the chip | abstract, Liberty at three corners with every arc no better than sign-off by more than 0.5 ps and within the port budgets from either end of the views' clock tree paths (least 2.2 ps, input hold at FF), and both modes' SDC pass |

The release's own targets, beside release 1.2's figures (run release-1.2):

| target | bar or goal | release 1.2 | release 1.3 |
|---|---|---|---|
| power at TT, workload (sign-off goal) | at most 147.8 mW, the plan's estimate plus 10 | 267.3 mW | 137.2 mW |
| cell area (sign-off goal) | at most 20,000 um2 | 20,576 um2 | **20,588 um2, open** |
| setup at SS (sign-off goal) | at least +10 ps | +14.5 ps | +11.9 ps |
| hold at every corner and mode | at least 0 | +7.9 ps | +8.0 ps |
| hold buffers (own check) | at most 4,000 | 3,981 | 3,717 |
| buffers and inverters added by the layout (own check) | at most 25,000 | 24,337 | 24,379 |
| memories' views on the workload | none | 148.1 mW | 18.7 mW |
| memories clocked, share of cycles (access-1) | none | 100% | 9.66% (accessed 6.57%) |
| core clock insertion at SS, clock report | none | 364 to 401 ps, mean 380 | 423 to 455 ps, mean 439 |
| clock gates ahead of their registers at SS | none | 49.0 ps mean | 47.1 ps mean |
| hand-off views' clock tree paths, core clock at SS | none | 334.5 to 395.3 ps | 358.2 to 443.1 ps |

## Status

Closed:

- Specification (`doc/plan.rst`, with the sections "Area and power" and "Memory clock
  gates"), interface description (`doc/interface.rst`), review table
  (`doc/design_review.rst`, with the reviews of ECO 1 and of releases 1.2 and 1.3), the
  functional ECO method (`doc/eco.rst`), a one-page floorplan note with each bank's
  placement and read slack (`doc/floorplan.rst`) and integration notes
  (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, with revision 0x50570101 and the memory
  clock gates.
- Reference model and self-checking testbench (`tb/README.rst`): the twelve runs pass;
  coverage 99.5% of lines and 99.3% of branches; mutants 29 of 30 and 20 of 20 in
  control logic in the sign-off draw. The memories' clocked cycles are bounded by their
  accesses on the workload (`make memory_access`).
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL, and the routed netlist to the synthesized one.
- Floorplan, grid fed from the plan's bumps, scan (16 core and 2 fabric chains, ordered
  along the clock tree, each ending on a flop known after reset), clock trees with the
  memory gates, routing with no router violation, the ECO stage, GDS and hand-off views,
  which meet the port budgets (`make check_handoff`).
- Power: 137.2 mW on the workload against the goal of 147.8 mW.
- CI: `make check` passes from a clean clone with an empty home folder, 7 of 7 steps in 13
  to 15 minutes (run ci-15 on commit 01828ed, run ci-16 on d9056c4, after the release run's
  record, and run ci-17 on 8d07c74, after the last change to the flow in cc6e854).

Open:

- Cell area 20,588 um2 against the goal of 20,000 (`tb/pending`). Flops and synthesized
  logic are 85% of it. Release 1.3 made no new attempt at area; release 1.2's attempts (runs
  area-12 to area-20) stand.

Known weaknesses:

- The tree builder balances the tree against the memory gates' branches, each a gate and a
  buffer, so the registers' mean insertion delay at SS is 439 ps against 380 ps in
  release 1.2, and the chip's clock must be balanced against that (integration notes,
  section "Clocks"). Trees built with the memories off their gates kept 1.2's depth but
  needed two to three times the hold buffers (runs gate-5 to gate-7).
- The bank clock runs for seven cycles after each write only so that the testbench's bank
  model counts core cycles right; it costs about 4.4 mW of the estimate. A stuck window or
  an open gate passes every bench run and is caught only by `make memory_access`.
- The link memory's gate enable is the tightest enable path (58.1 ps at SS on run gate-4),
  through the OR of the eight engines' link requests and the chain grant.
- The context memories are clocked ahead of their registers by moving their gates two tree
  levels up after the tree is built. The tree stage checks the moved gates' clock slew, which
  read 54.9 ps on placement estimates against its stop at 55 ps.
- The views meet the input hold budgets at FF by 2.2 ps. The tree stage judges the context
  memories' lead on placement estimates, and the routed layout reads it up to 7 ps larger
  at FF, most for the memories it leaves without a buffer (review finding G-7). A layout
  whose estimates drift further fails `make check_handoff` again, which is the check that
  shows it.
- The 11 buffers ahead of the context gates switch in every cycle (0.12 mW).
- The hold buffer count has 283 to spare against its bar of 4,000.
- The flow repairs hold to 5 ps at register ends, and sign-off reads +7.7 ps at FF. Flat
  timing of a chip read hold inside a block a few ps worse than the block alone, so the
  margin left for that is small.
- The bound of the write crossbar has no margin: at four and eight engines the worst wait
  equals `2 * ENGINES` cycles.
- Draws of the mutant check with seeds 0 to 4 on release 1.0 leave 18 survivors. Three are
  now caught, thirteen are argued in `tb/README.rst` with an assertion each, and five change
  only timing or the order of packets of different engines, which the testbench does not
  judge. The draw of seed 1 catches 25 of 30, one short of the bar (run mutants-eco1-1); the
  sign-off draw passes. Seeds 2 to 4 were not drawn on revision 0x50570101 or with the
  memory gates.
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
  worst setup path of every layout.
- The router's own extraction reads setup and hold a few ps away from sign-off's; the ECO
  stage aims 12 ps of setup and 5 ps of hold past zero on it, with 3 ps more hold at memory
  clock pins.
- The Liberty views' delay arcs are scaled by the constraints' derates after the router
  writes them, because its model leaves the derates out of delays. Their clock tree path
  arcs keep the nominal insertion delay.
- The kit's clock gate Liberty leaves gated registers, and now the memories, unclocked in
  scan shift under OpenSTA; the hand-off check and sign-off read a run-time copy without
  that condition.
- The drop was judged at the typical corner from the workload's activity, as the sign-off
  command does. A workload that accesses the memories more often draws more power than the
  figures here.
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
    make memory_access  # each memory's accesses and clocked cycles on the workload run
    make prove          # the write crossbar's grant bound, about 25 minutes
    make signoff        # the layout from nothing, the sign-off command and the own checks

Releases 1.0, 1.1 and 1.2 are rebuilt by `make signoff` in a checkout of their release
commits, 0cf7abf, dd3d326 and a8b8a72, with `build/` on an empty folder; their records are
`runs/release-1.0.rst`, `runs/release-1.1.rst` and `runs/release-1.2.rst`. Release 1.3's
release commit is 9bb2390 (`runs/release-1.3-2.rst`); the earlier release 1.3 commit a738ddc,
whose views fail the budget check, is recorded in `runs/release-1.3.rst`.

The test command, which CI runs, is `make check`.
