# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

The picture is release 1.4's placement (run signoff-9), which ECO 2 leaves as it is.

This is release 1.5, revision 0x50570102 of the block: release 1.4's layout with ECO 2, a
change in the metal layers alone. It mends an erratum of 1.4: a write of state word 3 with
`seq` 0 stored 0, so the VC's next packet went out with sequence number 0, which a
pseudowire's far end reads as unsequenced. A write of 0 now stores 1 (`doc/interface.rst`,
"Revisions"). The test sits in the AHB slave ahead of the crossing, on the fabric clock,
and was built from 18 of release 1.4's spare cells and two of its spare revision ties, with
no cell added, removed, moved or resized: only the wires of 40 nets changed, on M1 to M4 but
one net's M5 wire and its two VIA45 (`doc/eco.rst`, "ECO 2"; `doc/integration.rst`,
"Changes in the metal layers").

One `make signoff` from an empty build folder synthesizes `rtl/`, lays out release 1.4 and
signs it off on `signoff/pwe.toml`, then applies the patches in `eco/` to a copy, runs the
ECO stages on release 1.4's routed database, signs the ECO layout off on
`signoff/pwe_eco.toml`, and runs the project's own checks on both layouts. Release 1.4 ends
in **SIGNOFF OPEN** on its carried area goal, and the ECO layout in **SIGNOFF FAIL** on one
item: twelve AHB data ports meet the patch's gates with no buffer between. That item is now listed in `tb/pending` with its cause, beside
the frozen check's two counts of tie cells (`tool:` rows), so the next run reads OPEN; release
1.5 is **not signed off**. `make handoff` builds the hand-off views from the ECO layout, and
`make check_handoff` passes on them (least margin 4.8 ps, input hold at FF;
`runs/release-1.5.rst`).

## Targets and results

Every figure is that of run `release-1.5` (`runs/release-1.5.rst`), which ran `make
signoff` and then `make handoff check_handoff` from a clean clone of the release commit
7d31f5d with `build/` on a new empty folder. Later commits change only documents, records,
the comparison scripts and `tb/pending`, which gained the port row after that run. The figures are the ECO layout's unless a column says otherwise.

| target | specification | release 1.4 layout | release 1.5 (ECO 2) |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +13.9 ps, estimate | +15.6 ps, estimate |
| hold at SS, TT and FF | slack at least 0 | +6.7 ps (FF), estimate | +6.9 ps (FF), estimate |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36) | met (36 of 36) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met | met |
| every port meets a buffer first (sign-off, electrical) | all ports | met | **12 AHB data ports, open** |
| throughput | at most 4.0 core cycles a cell | 4.000 | 4.000 |
| static IR drop from the bumps | 3% a rail | VDD 1.13%, VSS 1.31%, estimate | VDD 1.13%, VSS 1.31%, estimate |
| outline | fixed at RTL freeze | 529.362 x 313.470 um | unchanged |
| cells | about 85,000 | 93,547 synthesized, 119,651 routed | 119,651, none added |
| router violations, DRC, LVS | none, no class beyond a stock block's, clean | 0, pass, pass | 0, pass, pass |
| testbench, coverage, mutants | every run, sign-off bars | pass, 99.5% and 99.3%, 29 of 30 | pass, 99.5% and 99.3%, 29 of 30 and 20 of 20 in control |
| bank read path, each bank (own check) | 5 cycles, no multicycle | worst +77.9 ps, estimate | worst +77.9 ps, estimate |
| clock-path slew, every tree pin (own check) | 60 ps, each corner and mode | 56.2, 45.5, 44.7 ps at SS, TT, FF | 56.2, 45.5, 44.7 ps at SS, TT, FF |
| scan (own check) | full scan, 18 chains | all 18 shift, every `scan_out` known after reset | the same |
| drop estimate at the feed points (own check) | 3% a rail | not run on this layout | VDD 1.19%, VSS 1.40%, estimate |
| hand-off views (`make check_handoff`) | read alone, within the port budgets | pass, least 4.8 ps (input hold at FF) | pass, least 4.8 ps (input hold at FF) |

A figure marked estimate rests on the kit's typical-only memory views or their power
(specification, section "Memory views").

ECO 2's own targets (`signoff/pwe_eco.toml`, set before the first run) and the release's:

| target | bar or goal | release 1.5 |
|---|---|---|
| cells added, removed, moved, resized (sign-off goals) | at most 0 each | 0 in the layout; the frozen check counts **4 added and 2 removed** for tie cells that gained or lost their one connection (`tool:` rows) |
| nets rerouted (sign-off goal) | at most 100 | 40 |
| setup at SS (sign-off goal) | at least +10 ps | +15.6 ps, estimate |
| power at TT, workload (sign-off goal) | at most 137.2 mW | 132.6 mW, estimate |
| masks that change | M1 to M4 and V1 to V4 | M1 to M4, V1 to V4, and M5 and V4 for one net (39.6 um of M5, two VIA45) |
| base layers, ports, pins, pin order, outline, clock tree (frozen check) | as release 1.4 | as release 1.4 (17 of 17 items) |
| spares (floorplan check) | those used named, the plan's verdicts on those left | 20 used; 14 free gates within 100 um of the corner's least served cell, **open** |

## Status

Closed:

- Specification (`doc/plan.rst`, with the sections "Spare cells", "Area and power",
  "Memory clock gates" and the control port's revision 0x50570102), interface description
  (`doc/interface.rst`), review table (`doc/design_review.rst`, with the reviews of ECO 1,
  releases 1.2 to 1.4 and ECO 2), both ECO methods (`doc/eco.rst`), a one-page floorplan note
  with each bank's placement and read slack, the spare clusters and the spares that ECO 2
  used (`doc/floorplan.rst`), and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, a clock gate for each memory, and 32
  revision tie cells; ECO 2's change as patches in `eco/` on the locked RTL, model and
  testbench.
- Reference model and self-checking testbench (`tb/README.rst`): the twelve runs pass on
  release 1.4 and on the patched copy, whose run `commit_ranges` then runs `seq_zero`, the
  erratum's test, which fails on release 1.4's RTL (run eco2-bench-1). Coverage is 99.5% of lines and 99.3% of branches, and the
  mutant draw catches 29 of 30 and 20 of 20 in control logic, on both configurations.
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL and the routed netlist to the synthesized one, for
  release 1.4 and for the ECO.
- Floorplan, grid, spare cell stage, scan (18 chains), clock trees, routing, the ECO stage,
  GDS, and the ECO in the metal layers alone: spares chosen and connected by query, only the
  changed nets routed with every other wire held, and no slew, capacitance or router fault.
- CI: `make check` passes from a clean clone with an empty home folder, 10 of 10 steps,
  the ECO's bench, stages and equivalence included, in 39 minutes beside the release run
  (run ci-20 on 7d31f5d).

Open:

- Twelve AHB data ports meet ECO 2's gates on their port nets with no buffer first, against
  sign-off's electrical rule (`tb/pending`). Taken behind the ports' hold buffers the
  branches broke the slew and capacitance limits (run eco2-route-8), and the test on the
  core clock missed setup (runs eco2-route-3 to eco2-route-5). The ports meet their budgets.
- The frozen check counts 4 cells added and 2 removed: tie cells that gained or lost their
  one connection (`tool:` rows in `tb/pending`). Its base layers item and the ECO stage's DEF
  comparison find the same cells in the same places.
- Round the AHB slave the spares left fall short of the spare plan (`tb/pending`).
- Release 1.4's configuration: cell area 20,687 um2 against the goal of 20,000
  (`tb/pending`), unchanged since release 1.4.
- The release run's ECO sign-off ended in FAIL on the port item, which was listed only after
  it; a `make signoff` on the last commit, which would read OPEN, was not run in time.

Known weaknesses of ECO 2:

- A net that loses a pin is routed whole, since the stage cannot cut a stub alone. The
  buffered `ahb_hwdata[16]` lost its 39.6 um of M5 and two VIA45 that way, so the M5 and V4
  masks change, and the frozen check's `except` covers that net wholly (review finding E-5).
- Four leaves were taken on the bare port nets ahead of their hold buffers, so
  `ahb_hwdata[17]`, `[18]`, `[30]` and `[31]` present 20 to 22 fF where they presented about
  2.7 fF (integration notes, section "Control").
- The zero test takes bit 15 of the address for the state table; a register added later at
  an address with bit 15 set would see bit 16 of its data forced.
- No bench write of `seq` has one of bits 18 to 29 set alone, so a mutant that drops one of
  those bits from the zero test could pass (reasoned, not run).
- The erratum's test runs after `commit_ranges` in one bench run, since sign-off takes at
  most twelve runs, and its write in the first cycle served after the table clear is timed
  to the reset's present latency.
- Round the AHB slave 14 free spare gates are left within 100 um of the least served cell,
  three of them of the NAND or NOR kind.
- The spare choice rests on a small delay model fitted to this block's runs; the final
  stage's extraction is what judges it, with no repair possible.
- The same test on the core clock, ahead of `ctx_wdata`, missed setup by 146 to 227 ps on
  every assignment of the spares tried: release 1.4's spares are x1 RVT cells 20 to 100 um
  apart, and a patch of this depth on `core_clk` needs them closer (runs eco2-route-3 to
  eco2-route-5).

Known weaknesses carried from release 1.4:

- The memories are timed on one typical view at every corner, with a 10% derate, and their
  power is that view's abstract figure, so setup, hold, the bank read slack, power and the
  drop are estimates. Real memories may leave much smaller margins at SS. The chip must time
  the memory paths again, and compute power again, with the real memories' views
  (integration notes, section "Hand-off views").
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
- The flow repairs hold to 5 ps at register ends, and sign-off reads an estimated +6.7 ps
  at FF. Flat timing of a chip read hold inside a block a few ps worse than the block alone,
  so the margin left for that is small.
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
| `eco/` | ECO 2's patches to the RTL, model and testbench, applied to a copy in the build folder |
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
    make eco_change     # ECO 2's stages on the release's routed database, in build/pwe/eco
    make eco_changes    # the ECO's GDS by layer and via, and its netlist, against the release's
    make signoff        # both layouts from nothing, the sign-off command and the own checks

Releases 1.0 to 1.3 are rebuilt by `make signoff`, and their views by `make handoff`, in a
checkout of their release commits with `build/` on an empty folder: 0cf7abf (1.0), dd3d326
(1.1), a8b8a72 (1.2) and 9bb2390 (1.3). Their records are `runs/release-1.0.rst`,
`runs/release-1.1.rst`, `runs/release-1.2.rst` and `runs/release-1.3-2.rst`; the earlier
release 1.3 commit a738ddc, whose views fail the budget check, is recorded in
`runs/release-1.3.rst`. Release 1.4's release commit is f02eae6 (`runs/release-1.4.rst`), and
this checkout rebuilds release 1.4's layout too, byte for byte, before ECO 2 runs on it.
Release 1.5's release commit is 7d31f5d (`runs/release-1.5.rst`).

The test command, which CI runs, is `make check`.
