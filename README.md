# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

The picture is release 1.7's placement (run release-1.7-2; run release-1.7-3 placed it byte
for byte the same).

This is release 1.7, revision 0x50570104 of the block. It mends one fault of release 1.6
(`doc/interface.rst`, "Revisions"; `doc/design_review.rst`, "Release 1.7"):

- A packet or SDU with `timer` 0 is closed by the sweep while the buffer is out of slots: a
  cell-mode packet leaves short, and an SDU is discarded and counted in `EV_SDU_DISCARD`.
  Release 1.6 let idle VCs without a timer hold every slot, so that every cell of every VC
  was refused until a commit or a core reset.

It keeps release 1.6's changes: in modes 1 and 2 a cell refused for lack of a slot, or by
the CLP1 threshold, closes its VC's open packet; the dispatch moves a cell to its engine in
3 cycles, against the input's peak of one in 4, so a cell that waits for its engine no
longer costs the dispatch a cycle; and a write of state word 3 with `seq` 0 stores 1.

Release 1.7 is ECO 4 on release 1.4, made as a new layout (`doc/eco.rst`, "ECO 4"). `rtl/`,
`model/`, `tb/` and `design.json` hold release 1.4's revision 0x50570101, and sign-off's lock
check holds the testbench, model and design file at their locked content. The patches in
`eco/` take a copy of them to revision 0x50570104, and the copy is synthesized and laid out
again inside release 1.4's outline, with its ports and south edge pins. ECO 3's patches,
which made release 1.6, stay in `eco/release-1.6` and run in a checkout of e698b82.

The bank read check now times every stage and clock-gate enable from the builder's request to
its data register, and asks the timer for any exception on them. Figures that rest on the
kit's typical-only memory views are marked as estimates (specification, section "Memory
views").

One `make signoff` from an empty build folder synthesizes `rtl/`, lays out release 1.4 and
signs it off on `signoff/pwe.toml`, then lays out the patched copy and signs it off on
`signoff/pwe_eco.toml`, with the project's own checks on each layout. Run release-1.7-3 on
the release commit 8102546 rebuilt release 1.4's layout byte for byte and ended in
**SIGNOFF OPEN** on each: release 1.4 on its listed area goal, and release 1.7 on its listed
area goal (20,504 um2 against 20,000) and power goal (139.2 mW against 137.2, on the
workload run of release 1.6's testbench). The own checks pass on both layouts. Release 1.7
is **not signed off**. `make handoff` builds the hand-off views from release 1.7's layout,
and `make check_handoff` **fails** on one arc of the fast view: the input hold of
`pkt_ready`, 2.6 ps over its budget when the chip's clock is balanced to the view's shortest
clock tree path (integration notes, section "Timing views against sign-off";
`runs/release-1.7.rst`).

## Targets and results

Every figure is that of release 1.7's layout in run `release-1.7-3` (`runs/release-1.7.rst`),
which ran `make signoff ECO_SIGNOFF_FLAGS=--record` and then `make handoff check_handoff`
from a clean clone of the release commit 8102546, with the locked files beside it and
`build/` on a new empty folder. Later commits change documents and records, and take the
hand-off SPEF from the reference extraction rather than extracting the final DEF a second
time (3656506; run handoff-1 gave the same views, and the same SPEF but for its date line).
Runs ci-30 on 2d0c1c6, ci-31 on 9245f44 and ci-32 on d0a489a rebuilt both layouts byte for
byte. A figure marked estimate rests on the kit's typical-only memory views or their power
(specification, section "Memory views").

| target | specification | release 1.7 |
|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +24.1 ps, estimate |
| hold at SS, TT and FF | slack at least 0 | +20.8, +12.2 and +7.6 ps, estimate |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met |
| every port meets a buffer first (sign-off, electrical) | all ports | met |
| throughput, VCs drawn at random (`workload`) | at most 4.0 core cycles a cell | 4.000 over eight engines, 4.000 over four |
| static IR drop from the bumps | 3% a rail | VDD 1.21%, VSS 1.38%, estimate |
| outline | fixed at RTL freeze | 529.362 x 313.470 um |
| against release 1.4 (sign-off, frozen) | ports, outline, south pins and order | held; 98 of 140 west pins moved, as listed in the ECO's configuration |
| cells | about 85,000 | 93,416 synthesized, 119,922 routed |
| cell area (sign-off goal) | at most 20,000 um2 | **20,504 um2, open** |
| power at TT, workload (sign-off goal) | at most 137.2 mW | **139.2 mW, estimate, open** |
| router violations, DRC, LVS | none, no class beyond a stock block's, clean | 0, pass, pass |
| testbench, coverage, mutants | every run, sign-off bars | pass, 99.5% and 99.3%, 29 of 30 and 19 of 20 in control |
| bank read path, each bank, every stage and gate enable (own check) | 5 cycles, no exception | worst +34.6 ps (bank 10, request stage), estimate |
| clock-path slew, every pin of the clock network (own check, on sign-off's extraction) | 60 ps, each corner and mode | 56.2, 53.4, 52.1 ps at SS, TT, FF (`clkbuf_3_1_0__036139_/A`) |
| scan (own check) | full scan, 18 chains | all 18 shift, every `scan_out` known after reset |
| cells the layout adds (own check) | at most 4,000 hold buffers and 25,000 buffers and inverters | 3,245 hold buffers; 23,954 buffers and inverters |
| hand-off views (`make check_handoff`) | read alone, within the port budgets | **fails: input hold of `pkt_ready` at FF 2.6 ps over**; every other arc met, least 4.6 ps (input hold of `pkt_ready` at TT) |

## Status

Closed:

- Specification (`doc/plan.rst`), interface description (`doc/interface.rst`, revision
  0x50570104), review table (`doc/design_review.rst`, with the sections of ECO 1, releases
  1.2 to 1.4, ECO 2 and releases 1.6 and 1.7), the three ECO methods and ECOs 1 to 4
  (`doc/eco.rst`), a one-page floorplan note with each bank's placement and read slack
  (`doc/floorplan.rst`), and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, a clock gate for each memory, 48 spare cell
  clusters and 32 revision tie cells.
- Reference model and self-checking testbench (`tb/README.rst`, which ECO 4's testbench
  patch brings to release 1.7): the twelve runs pass on `rtl/` with the locked testbench and
  on the patched copy with the patched one. The idle holder passes of `no_timer_fill` (after
  `thresholds_timers`) and `reclaim_engines` (after `sdu_lengths`) fail on release 1.6's RTL
  (runs idle-1 and idle-2). Coverage is 99.5% of lines and 99.3% of branches, and the
  mutant draw catches 29 of 30 and 19 of 20 in control logic.
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL, and the routed netlist to the synthesized one.
- Floorplan, grid, spare cell stage, scan (18 chains), clock trees, routing, the timing ECO
  stage and GDS.
- ECO 2 (release 1.5) signed off OPEN on its listed rows on its last commit 4db9838 (run
  release-1.5-check). Its patches and stages stay in `eco/release-1.5` and `flow/`, outside
  the build and CI (`doc/eco.rst`).
- ECO 3 (release 1.6): its patches stay in `eco/release-1.6`, outside the build and CI,
  and run in a checkout of its last commit e698b82 (run release-1.6-3 on e03fa8c).
- CI: `make check` passes from a clean clone with an empty home folder, 12 of 12 steps
  (release 1.4's and ECO 4's), with sign-off's lock check passing on both configurations:
  runs ci-30 on 2d0c1c6 in 39 minutes, ci-31 on 9245f44 and ci-32 on d0a489a (after the
  hand-off SPEF change) in 29 minutes each, which rebuilt both layouts of run release-1.7-3
  byte for byte.

Open:

- Hand-off views (`tb/pending`, a row that `make check_handoff` does not read): the check
  fails on the input hold of `pkt_ready` in the fast view, 2.6 ps over its budget when the chip balances its clock to the view's shortest clock
  tree path (a context memory's); every other arc of the three views meets its budget, and
  sign-off's own timing passes. The packer registers that bind it (`pkt_empty`, `pkt_sop`)
  are fed by logic held beside the pin, whose paths from the pin are also among its
  setup-critical ones. A hold repair of `pkt_ready` 14 ps and 18 ps past the constraints at
  the ECO stage took the miss only to 1.1 ps, or could not mend `pkt_sop` (run layout-11),
  and was not kept. A chip that balances its clock between 2.6 ps after that path and the
  view's longest one meets every budget (reasoned from the check's two ends; integration
  notes, section "Timing views against sign-off").
- Power at TT on the workload run: 139.2 mW, an estimate, against the goal of 137.2 mW
  (`tb/pending`). The workload run draws each cell's VC at random and loads four engines
  alone in a second phase since release 1.6, which clocks the memories in 7.65% of the
  cycles against 6.6%. Release 1.7's clock tree buffers draw 14.9 mW against 13.0 mW in
  release 1.6 (2,813 buffers against 2,629); why the tree stage built a larger tree on ECO
  4's netlist was not looked into.
- Cell area: 20,504 um2 against the goal of 20,000 (`tb/pending`), carried since release
  1.2 and smaller than release 1.4's 20,687.

Known weaknesses of release 1.7:

- Sign-off's electrical check judges slew against Liberty's limit alone (320 ps), not the
  constraints' clock-path limit of 60 ps. The clock report (own check, `make
  clock_report`) holds every pin of the clock network to that limit at each corner and mode,
  on OpenROAD's extraction of the final DEF, which equals sign-off's (`doc/eco.rst`).
- Sign-off's lock holds the testbench, model and design file of `rtl/` (release 1.1's, on
  revision 0x50570101). Release 1.7's testbench and model are those files with ECO 4's
  patches, which the lock does not cover.
- The west edge's pins follow the netlist: 98 of the 140 lie elsewhere than in releases 1.4
  and 1.5, and 97 elsewhere than in release 1.6, so a chip routed to an older abstract must
  route them again (integration notes, section "Edges and pins"). The frozen check holds the
  south edge's pins and order.
- The sweep closes packets and SDUs without a timer only once the buffer is out of slots, so
  cells are refused until a sweep visit reaches a holder, within one sweep round. In the idle
  holder passes none of the 320 cells of the rounds was refused at eight engines, and 4 of 80
  at two (runs idle-1 and engines2-1).
- While the buffer is out of slots, the sweep closes the open packets of active VCs without a
  timer too, so such VCs send shorter packets under load.
- The model cannot tell a refusal close from the sweep's close of a packet without a timer.
  Until later packets tell, it checks the refusal counts as a range, exact once every VC is
  closed (review table, "Release 1.7").
- The runs at two engines (run engines2-1) were made once, in a copy with `ENGINES` changed
  by hand; the bench holds its rate checks for eight engines, and three runs fail them at two.
- A CLP1 refusal cuts its VC's packet short, so a congested VC sends more, shorter packets.
- The model cannot tell which cell a full buffer refuses: where refusals are expected it
  takes a short packet as a refusal close, and one that leaves after the timer's deadline as
  a timer close (review table, "Release 1.6").
- The dispatch's launch sees its engine's `room` fall in the same cycle as the next launch,
  with no cycle to spare; the assertions fail if a register is added on `room`.
- With the traffic on four engines the intake's pool reached 6 of its 8 entries, and
  `cell_ready` falls at 7 (run dispatch-1).
- The mutant draw leaves a survivor of release 1.6, `disp_valid` held high at one engine,
  which no test can see since an idle bus shows beat 0, which no engine takes; it is argued
  in `tb/README.rst` with a probe. Seeds 1 to 4 drawn on release 1.7's RTL leave only the
  survivors that the testbench notes list for them, and seed 1 catches 25 of 30, one short
  of the bar (run mutants-eco4-4).
- The bank read check allows a quarter period around a one-cycle requirement, so an easing
  of a few ps by latency, uncertainty or derate would go unseen, and it reports no hold.
- The zero test of ECO 2 takes bit 15 of the address for the state table; a register added
  later at an address with bit 15 set would see bit 16 of its data forced. No bench write of
  `seq` has one of bits 18 to 29 set alone, so a mutant that drops one of those bits from the
  zero test could pass (reasoned, not run). The zero test runs after `commit_ranges` in one
  bench run, since sign-off takes at most twelve runs.

Known weaknesses carried from earlier releases:

- The memories are timed on one typical view at every corner, with a 10% derate, and their
  power is that view's abstract figure, so setup, hold, the bank read slack, power and the
  drop are estimates. Real memories may leave much smaller margins at SS. The chip must time
  the memory paths again, and compute power again, with the real memories' views
  (integration notes, section "Hand-off views").
- The tree builder balances the tree against the memory gates' branches, each a gate and a
  buffer. The registers' mean insertion delay at SS was up to 439 ps in releases 1.3 and
  1.4 against 380 ps in release 1.2, 389.1 ps in release 1.6, and is 425.0 ps on release
  1.7's layout, against which the chip's clock must be balanced (integration notes, section
  "Clocks"). Trees built with the memories off their gates kept 1.2's depth but needed two
  to three times the hold buffers (runs gate-5 to gate-7).
- An open memory gate passes every bench run and is caught only by `make memory_access`,
  which holds every memory to one clock edge an access.
- The bank model's slot watch judges nothing in a bench run without `+period_ns`, and says
  so in one line (review finding S-3). Every run of the testbench, in the simulator and in
  sign-off, is given the period.
- The link memory's gate enable was the tightest enable path on run gate-4 (58.1 ps at SS),
  through the OR of the eight engines' link requests and the chain grant. On release 1.7
  the bank read check finds the write crossbar's half data gate enable, from the builder's
  request registers, at 34.6 ps.
- The context memories are clocked ahead of their registers through a buffer shared by an
  engine's two gates and fed three levels above their leaf, added after the tree is built.
  Where the buffer's input or a gate would read over 55 ps, the stage feeds it from lower in
  the tree and at last puts the gates back on their leaves, which takes their memories' lead
  away (runs spares-1 to spares-3). On release 1.4's layout all eight kept their feed, at
  47.9 ps at worst on placement estimates; release 1.7's has 20 buffers ahead of 14 moved
  gates.
- Release 1.7's views miss the input hold budget of `pkt_ready` at FF by 2.6 ps (listed as
  open above; release 1.6's met it by 3.3 ps and release 1.4's by 4.8 ps). The tree stage
  judges the context memories' lead on placement estimates, and the routed layout reads it a
  few ps larger (review finding G-7); the lead sets the views' shortest clock tree path, from
  which that budget is judged.
- The 20 buffers ahead of the context gates and the 8 shared buffers switch in every cycle
  (0.36 mW). The lead cap allows three buffers ahead of a gate; on release 1.7 six of the 16
  context memories have two, and a layout on which one needed a fourth would stop the tree
  stage.
- The flow repairs hold to 5 ps at register ends, and sign-off reads an estimated +7.6 ps
  at FF. Flat timing of a chip read hold inside a block a few ps worse than the block alone,
  so the margin left for that is small.
- The routed clock trunks come within 6 ps of the 60 ps clock-path limit at SS (54.2 ps),
  and the final stage sizes a clock gate up only to ICGx5. A spare flop far from every
  register now looks past its nearest register's net when that net reads over 50 ps on
  placement estimates (run layout-4), which read clock nets far above their routed slew.
- Each spare flop's clock pin is on the clock net of one of its nearest registers, up to
  57 um away, and 40 of the 48 sit behind a register group's clock gate. A patch that needs a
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
  clock pins. It cuts long straight wires into short sections, where sign-off's keeps them
  whole, and read long clock branches up to 13.8 ps of slew better than sign-off (run
  slew-1), so the tree's slew is judged on OpenROAD's extraction instead.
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
| `tb/` | testbench (locked at release 1.1's content), probes, memory and clock gate models, scan and reset benches, crossbar proof, and the pending list |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout and hand-off scripts, one a stage, the south pin list and its generator |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | everything that names the team's tools, with their versions and the step each runs |
| `eco/` | patches of an ECO to the RTL, model and testbench, applied to a copy in the build folder: ECO 4's, which make release 1.7, ECO 3's in `eco/release-1.6` and ECO 2's in `eco/release-1.5` |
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
    make eco_final      # ECO 4: the patched copy synthesized and laid out again, with GDS
    make eco_bench      # every testbench run on the patched copy
    make signoff        # both layouts from nothing, the sign-off command and the own checks
    make eco_own        # the own checks on the ECO layout, after its sign-off run

Releases 1.0 to 1.3 are rebuilt by `make signoff`, and their views by `make handoff`, in a
checkout of their release commits with `build/` on an empty folder: 0cf7abf (1.0), dd3d326
(1.1), a8b8a72 (1.2) and 9bb2390 (1.3). Their records are `runs/release-1.0.rst`,
`runs/release-1.1.rst`, `runs/release-1.2.rst` and `runs/release-1.3-2.rst`; the earlier
release 1.3 commit a738ddc, whose views fail the budget check, is recorded in
`runs/release-1.3.rst`. Release 1.4's release commit is f02eae6 (`runs/release-1.4.rst`).
Release 1.5, release 1.4's layout with ECO 2, is rebuilt by `make signoff` in a checkout of
7d31f5d, its release commit (`runs/release-1.5.rst`), or of 4db9838, its last
(`runs/release-1.5-check.rst`), where the ECO rules find ECO 2's patches in `eco/` and `make
eco_change` and `make eco_changes` run its stages and comparisons. Release 1.6's first
release commit c960848 (`runs/release-1.6.rst`) fails sign-off's lock check, and its
release commit is now e03fa8c (run release-1.6-3), whose `make signoff` rebuilds release
1.4's layout and ECO 3's; its last commit is e698b82. Release 1.7's release commit is
8102546 (run release-1.7-3, `runs/release-1.7.rst`). Its earlier release runs are recorded
there: run release-1.7 on 28baddb, with the ECO stage's earlier clock split, failed `make
check_handoff` on three budgets, and run release-1.7-2 on bca3472 built the layout whose one
clock branch reads 64.0 ps of slew on sign-off's extraction (runs slew-1 and slew-2).

The test command, which CI runs, is `make check`.
