# lleida-pwe

lleida-pwe is the ATM-to-MPLS interworking engine of a multiservice line card. It takes
ATM cells from the framer multiplexer on a 128-bit bus, maps each of 2,048 VCs onto an MPLS
pseudowire in N-to-one cell, one-to-one cell or AAL5 SDU mode, and hands finished packets
to the traffic manager on a 256-bit bus. The block is `pwe`, one flat ASAP7 partition with
36 SRAM macros, eight interworking engines and a shared 2,048-slot cell buffer, running at
1.475 GHz with an AHB-Lite control port at 500 MHz.

![Placed layout](doc/images/pwe_placed.png)

This is release 1.1, revision 0x50570101 of the block. It differs from release 1.0 in two
points (`doc/interface.rst`, "Revisions"): `ID` reads 0x50570101, and a commit whose
`cell_count` (modes 1 and 2) or `sdu_max` (mode 3) is out of range is refused with ERROR and
changes nothing. Release 1.0 is frozen: its RTL is locked, and `make` rebuilds its database
exactly. The change is ECO 1 (`doc/eco.rst`), a functional ECO on that routed database: the
RTL, model and testbench changes are patches in `eco/`, and a scripted ECO stage adds 17
cells, removes one and reroutes 53 nets, with no placement, clock tree or full routing run
again.

One `make signoff` from a clean clone rebuilds release 1.0 and the ECO from the RTL to GDS,
runs the sign-off command on both configurations (`signoff/pwe.toml` and
`signoff/pwe_eco.toml`) and then the project's own checks on both layouts. Both end in
**SIGNOFF PASS** and every own check passes. `make handoff` builds the hand-off views of
release 1.1 from the ECO layout, and `make check_handoff` passes on them. No item is open, so
there is no `signoff/pending`.

## Targets and results

Every figure is that of the ECO layout in run `release-1.1`, which ran `make signoff` and
`make handoff check_handoff` once from a clean clone of the release commit dd3d326, with
`build/` on a new empty folder (record in `runs/release-1.1.rst`). The same run rebuilt
release 1.0 and repeated the figures of run `release-1.0`.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS, 5% OCV | 678 ps, slack at least 0 | +13.1 ps |
| hold at SS, TT and FF | slack at least 0 | +9.9 ps (FF) |
| fabric clock, scan shift at 10 ns | both modes, every corner | met (36 of 36 slack items) |
| port budgets | 270, 305, 340 and 900 ps against the mean clock arrival | met (sdc and slack checks) |
| bank read path, each bank | 5 cycles, no multicycle | worst +79.2 ps (bank 4) |
| throughput | at most 4.0 core cycles a cell | 4.000 |
| static IR drop from the bumps | 3% a rail | VDD 1.43%, VSS 1.51% |
| clock-path slew, every tree pin | 60 ps, each corner and mode | 55.6, 48.0 and 46.8 ps at SS, TT and FF, both modes |
| SLVT share | at most 28% of cells | 18.7% |
| starting utilization | 56% | 56.0% (60.8% as routed) |
| outline | about 1.7:1, long edge south, fixed at RTL freeze | 529.362 x 313.470 um die, 165,939 um2 (goal at most 165,940) |
| cells | about 85,000 | 93,568 synthesized, 145,350 routed |
| router violations | none | 0 |
| DRC | no class beyond a stock block's | pass |
| LVS | clean | pass |
| power at TT, workload | no limit | 269.2 mW |
| scan | full scan, 18 chains | all 18 shift; every `scan_out` known after reset |
| ECO 1 | cells added, removed, nets rerouted within the plan's goals (40, 10, 200) | 17, 1, 53; no start cell moved or resized; ports, pins, outline and clock tree unchanged |
| hand-off views | read alone by an integration tool, no correction at the chip | abstract, Liberty at three corners with every arc within 0.5 ps of sign-off or worse for the chip, and both modes' SDC pass `make check_handoff` |

## Status

Closed:

- Specification (`doc/plan.rst`), interface description (`doc/interface.rst`), review
  table (`doc/design_review.rst`, with the ECO 1 review), ECO plan (`doc/eco.rst`), a
  one-page floorplan note with each bank's placement and read slack (`doc/floorplan.rst`)
  and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, eight engines, frozen at release 1.0 and locked; the
  revision 0x50570101 change as `eco/rtl.patch`.
- Reference model and self-checking testbench (`tb/README.rst`): on the patched copy the
  release's eleven runs and `commit_ranges` pass; coverage 99.5% of lines and 99.3% of
  branches; mutants 29 of 30 and 20 of 20 in control logic in the sign-off draw.
- The write crossbar's grant bound, proved by induction at two, four and eight engines
  (`make prove`, `tb/formal/README.rst`).
- Synthesis proved equal to the RTL and the routed netlist to the synthesized one, register
  by register, for release 1.0 and for the ECO against the patched RTL.
- Floorplan, grid fed from the plan's bumps, scan (16 core and 2 fabric chains, stitched by
  location, each ending on a flop known after reset), clock trees, routing with no router
  violation, the release's ECO stage, the functional ECO stage, GDS and hand-off views.
- CI: `make check` passes from a clean clone with an empty home folder, 11 of 11 steps in
  14 minutes (run ci-7, commit c251066), among them the patched copy's bench, the ECO stage
  through detailed routing, the flow's bars on the ECO layout and its equivalence proof.

Known weaknesses:

- The bound of the write crossbar has no margin: at four and eight engines the worst wait
  equals `2 * ENGINES` cycles.
- Draws of the mutant check with seeds 0 to 4 on release 1.0 leave 18 survivors. Three are
  now caught, thirteen are argued in `tb/README.rst` with an assertion each, and five change
  only timing or the order of packets of different engines, which the testbench does not
  judge. The draw of seed 1 catches 25 of 30, one short of the bar, on release 1.0 and on
  the patched copy alike (run mutants-eco1-1), with no survivor in the changed logic; the
  sign-off draw passes. Seeds 2 to 4 were not drawn on the patched copy.
- The assertions that some arguments rest on are bound into the RTL in the project's own
  simulator runs (`tb/pwe_probes.sv`), not in the sign-off bench, which stays at the ports.
- The testbench cannot see whether a refused commit takes an engine operation, a refused
  commit meeting a reset, or the refusal's latency; it runs RTL only, and the ECO netlist
  rests on the equivalence checks.
- The ECO stage's own cone copy, used where the router has no netlist update, adds 64 cells
  and removes 60 for ECO 1, over its goals (review finding E1-3).
- That a chain's last flop stays known after reset rests on the reset testbench; the
  stitching proves only that it is known while reset is held.
- `pkt_ready` reaches the output stage's clock-gate enables through logic, which is the
  worst setup path of every layout run (+13.1 ps on the ECO layout).
- The router's own extraction reads up to 7 ps better than sign-off's; the ECO stages aim
  8 ps past zero on it, a margin measured on two layouts.
- The Liberty views' delay arcs are scaled by the constraints' derates after the router
  writes them, because its model leaves the derates out of delays. Their clock tree path
  arcs keep the nominal insertion delay. Release 1.0's views lack the scaling. With it, the
  least margin of the views against the port budgets is 7.1 ps of output hold at FF
  (`pkt_data[160]`).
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
| `signoff/` | sign-off configurations of release 1.0 and ECO 1, and the locked limits |
| `eco/` | the RTL, model and testbench patches of ECO 1 |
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
    make final          # release 1.0: clock trees, routing, ECO stage and GDS
    make eco_final      # ECO 1 on the release database, and its GDS, in build/pwe/eco
    make eco_bench      # every testbench run on the patched copy
    make handoff        # release 1.1: GDS, LEF, Liberty, netlist, SPEF and SDC in build/pwe/eco/handoff
    make check_handoff  # the hand-off views read alone and against the ECO's sign-off run
    make bench          # every testbench run in the simulator
    make prove          # the write crossbar's grant bound, about 25 minutes
    make signoff        # both layouts from nothing, the sign-off command on each and the own checks

The test command, which CI runs, is `make check`.
