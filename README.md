# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

This is release 1.4, revision 0x50570101 of the block, with release 1.3's function, ports,
pins, outline and constraints (`doc/interface.rst`, "Revisions", gives what 0x50570101
changed against 1.0). It is built for a later change in the metal layers alone: 48 clusters
of spare cells stand within 50 um of every cell, and each bit of the revision register comes
from a tie cell of its own with a spare tie of the other value beside it (`doc/plan.rst`,
section "Spare cells"; `doc/integration.rst`, "Changes in the metal layers"). The cell
buffer banks are now clocked in their access cycles alone, since the testbench's bank model
counts core cycles from the bench's clock period instead of its own clock edges. The two
context memory gates of each engine share a tree buffer fed three levels above their leaf,
and the ECO stage sizes up a clock driver whose pins read over 57 ps.

One `make signoff` from an empty build folder synthesizes `rtl/`, lays out release 1.4,
runs the sign-off command on `signoff/pwe.toml` and then the project's own checks. It ends in
**SIGNOFF OPEN**: every check passes but the goal on cell area, which stands in `tb/pending`
with its figure and cause, so release 1.4 is **not signed off**. Every own check of `make
signoff` passes. `make handoff` builds the hand-off views from the layout, and `make
check_handoff` passes on them.

## Targets and results

Every figure is that of run `signoff-9` (`runs/signoff-9.rst`), which ran `make signoff` from
an empty build folder in the working clone at commit 79c2123, and `make handoff
check_handoff` on the same build. Later commits change only documents and records. Run
`release-1.4` (`runs/release-1.4.rst`) ran the same from a clean clone of the release commit
f02eae6 with `build/` on a new empty folder: it rebuilt the same final DEF, sign-off's record
check found every main figure as recorded, and `make check_handoff` passed.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +13.9 ps |
| hold at SS, TT and FF | slack at least 0 | +6.7 ps (FF) |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36 slack items) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met (sdc and slack checks) |
| bank read path, each bank | 5 cycles, no multicycle | worst +77.9 ps (banks 0 to 3) |
| throughput | at most 4.0 core cycles a cell | 4.000 |
| static IR drop from the bumps | 3% a rail | VDD 1.13%, VSS 1.31% |
| clock-path slew, every tree pin | 60 ps, each corner and mode | 56.2, 45.5 and 44.7 ps at SS, TT and FF, both modes |
| SLVT share | at most 28% of cells | 16.9% |
| starting utilization | 56% | 56.0% (59.5% as routed) |
| outline | about 1.7:1, long edge south, fixed at RTL freeze | 529.362 x 313.470 um die, 165,939 um2 (goal at most 165,940) |
| cells | about 85,000 | 93,547 synthesized, 119,651 routed |
| router violations | none | 0 |
| DRC | no class beyond a stock block's | pass |
| LVS | clean | pass |
| scan | full scan, 18 chains | all 18 shift; every `scan_out` known after reset; spare flops in no chain |
| hand-off views | read alone by an integration tool, no correction at the chip | abstract, Liberty at three corners with every arc no better than sign-off by more than 0.5 ps and within the port budgets from either end of the views' clock tree paths (least 4.8 ps, input hold at FF), and both modes' SDC pass |

The release's own targets, beside release 1.3's figures (run signoff-7):

| target | bar or goal | release 1.3 | release 1.4 |
|---|---|---|---|
| power at TT, workload (sign-off goal) | at most 137.2 mW with the spares in | 137.2 mW | 132.6 mW |
| cell area (sign-off goal) | at most 20,000 um2 | 20,588 um2 | **20,687 um2, open** |
| setup at SS (sign-off goal) | at least +10 ps | +11.9 ps | +13.9 ps |
| hold at every corner and mode | at least 0 | +8.0 ps | +6.7 ps |
| hand-off views' clock tree paths, core clock at SS | none | 358.2 to 443.1 ps | 358.9 to 442.3 ps |
| hold buffers (own check) | at most 4,000 | 3,717 | 2,987 |
| buffers and inverters added by the layout (own check) | at most 25,000 | 24,379 | 23,727 |
| views' port budgets, least margin (`make check_handoff`) | at least 0 | 2.2 ps, input hold at FF | 4.8 ps, input hold at FF |
| spare clusters (floorplan check) | one within 50 um of every cell, 20 gates and 2 flops within 100 um | none | 48 clusters, 46.0 um at worst, 30 gates and 3 flops at least |
| revision bits (floorplan check) | a tie of its own each, with a spare of the other value within 20 um | none | 32 of 32, 0.2 um at most |
| banks clocked, share of cycles (`make memory_access`) | their accesses | 10.64% | 3.70% |
| memories' clock pins on the workload (`make memory_access`) | none | 13.79 mW | 9.38 mW |

## Status

Closed:

- Specification (`doc/plan.rst`, with the sections "Spare cells", "Area and power" and
  "Memory clock gates"), interface description (`doc/interface.rst`), review table
  (`doc/design_review.rst`, with the reviews of ECO 1 and of releases 1.2 to 1.4), the
  functional ECO method (`doc/eco.rst`), a one-page floorplan note with each bank's
  placement and read slack and the spare clusters (`doc/floorplan.rst`) and integration
  notes (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, with revision 0x50570101 on 32 tie cells
  and a clock gate for each memory, enabled by its access.
- Reference model and self-checking testbench (`tb/README.rst`): the twelve runs pass;
  coverage 99.5% of lines and 99.3% of branches; mutants 29 of 30 and 20 of 20 in control logic in the sign-off draw. Every memory is clocked in exactly its access
  cycles on the workload (`make memory_access`), and the bank model's slot watch, now on
  core cycles, fails a read 7 cycles after a write with the clock gated in between
  (`make bank_watch`).
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL, and the routed netlist to the synthesized one.
- Floorplan, grid fed from the plan's bumps, spare cell stage, scan (16 core and 2 fabric
  chains, ordered along the clock tree, each ending on a flop known after reset), clock
  trees with the memory gates, routing with no router violation, the ECO stage, GDS and
  hand-off views, which meet the port budgets (`make check_handoff`).
- Power: 132.6 mW on the workload against the goal of 137.2 mW.
- CI: `make check` passes from a clean clone with an empty home folder, 7 of 7 steps in 18
  minutes beside the release run (run ci-18 on commit f02eae6) and in 13 minutes on commit
  5c30f25, after the release's records and pictures (run ci-19).

Open:

- Cell area 20,687 um2 against the goal of 20,000 (`tb/pending`), of which the spare cells
  are 70.7 um2. Flops and synthesized logic are 85% of it. Release 1.4 made no new attempt
  at area; release 1.2's attempts (runs area-12 to area-20) stand.

Known weaknesses:

- The tree builder balances the tree against the memory gates' branches, each a gate and a
  buffer, so the registers' mean insertion delay at SS is 439 ps against 380 ps in
  release 1.2, and the chip's clock must be balanced against that (integration notes,
  section "Clocks"). Trees built with the memories off their gates kept 1.2's depth but
  needed two to three times the hold buffers (runs gate-5 to gate-7).
- An open memory gate passes every bench run and is caught only by `make memory_access`,
  which holds every memory to one clock edge an access.
- The bank model's slot watch judges nothing in a bench run without `+period_ns`, and says
  so in one line (review finding S-3). Every run of the testbench, in the simulator and in
  sign-off, is given the period.
- The link memory's gate enable is the tightest enable path (58.1 ps at SS on run gate-4),
  through the OR of the eight engines' link requests and the chain grant.
- The context memories are clocked ahead of their registers through a buffer shared by an
  engine's two gates and fed three levels above their leaf, added after the tree is built.
  Where the buffer's input or a gate would read over 55 ps, the stage feeds it from lower in
  the tree and at last puts the gates back on their leaves, which takes their memories' lead
  away (runs spares-1 to spares-3). On the release layout all eight kept their feed, at
  47.9 ps at worst on placement estimates.
- The views meet the input hold budgets at FF by 4.8 ps. The tree stage judges the context
  memories' lead on placement estimates, and the routed layout reads it a few ps larger
  (review finding G-7). A layout whose estimates drift further can fail `make
  check_handoff`, which is the check that shows it.
- The 32 buffers ahead of the context gates and the 8 shared buffers switch in every cycle
  (0.47 mW). Three of the 16 context memories have three buffers ahead of their gates, the
  lead cap's most; a layout on which one needed a fourth would stop the tree stage.
- The flow repairs hold to 5 ps at register ends, and sign-off reads +6.7 ps at FF. Flat
  timing of a chip read hold inside a block a few ps worse than the block alone, so the
  margin left for that is small.
- The routed clock trunks came within 4 ps of the 60 ps clock-path limit at SS (56.2 ps),
  after the ECO stage sized two clock gates up from its aim of 57 ps.
- Each spare flop's clock pin is on the clock net of its nearest register, up to 53 um
  away, and 39 of the 48 sit behind a register group's clock gate. A patch that needs a
  free-running clock moves the pin, and a spare flop put to use is not scanned unless the
  patch also threads it into a chain.
- The tie cell wrapper shares `rtl/pwe_clock_gate.sv` with the clock gate's, because the
  design file's list of sources is locked and sign-off builds a package file with a module in
  it after the model (run signoff-8).
- The layout equivalence job, register by register, gave no answer on one trial layout
  (run spares-1, unmatched copies of clock gates) and proved the later ones equal; the cause
  was not found.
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
| `rtl/` | SystemVerilog, one module a file but the two kit cell wrappers, which share one |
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
    make spares         # floorplan, scan, grid, global placement and the spare cells
    make place          # the chains, repair and detailed placement
    make final          # clock trees, chains along the tree, routing, ECO stage and GDS
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC in build/pwe/handoff
    make check_handoff  # the hand-off views read alone and against the last sign-off run
    make bench          # every testbench run in the simulator
    make memory_access  # each memory's accesses and clocked cycles on the workload run
    make bank_watch     # the bank model's slot watch on a gated clock, at 7 and 8 cycles
    make prove          # the write crossbar's grant bound, about 25 minutes
    make signoff        # the layout from nothing, the sign-off command and the own checks

Releases 1.0 to 1.3 are rebuilt by `make signoff`, and their views by `make handoff`, in a
checkout of their release commits with `build/` on an empty folder: 0cf7abf (1.0), dd3d326
(1.1), a8b8a72 (1.2) and 9bb2390 (1.3). Their records are `runs/release-1.0.rst`,
`runs/release-1.1.rst`, `runs/release-1.2.rst` and `runs/release-1.3-2.rst`; the earlier
release 1.3 commit a738ddc, whose views fail the budget check, is recorded in
`runs/release-1.3.rst`. Release 1.4's release commit is f02eae6 (`runs/release-1.4.rst`).

The test command, which CI runs, is `make check`.
