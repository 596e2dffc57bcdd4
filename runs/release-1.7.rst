Release-1.7: the runs of ECO 4 and release 1.7
==============================================

Release 1.7 is a new layout of revision 0x50570104: release 1.6's RTL with the sweep's close
of packets and SDUs without a timer while the buffer is out of slots. The flow is release
1.6's with two settings more for the new layout (runs layout-7 to layout-9) and an ECO stage
that feeds a split clock pin's buffer from one tree level up (run layout-10).

Bench runs on the change
------------------------

Each run below is ``make bench`` (the simulator, four states, seed 1, 4 threads) in a copy of
the patched tree.

idle-1
  ECO 4's testbench and model on release 1.6's RTL. ``thresholds_timers,then=no_timer_fill``
  fails with 10 errors. In both idle holder passes all 320 cells of the rounds are refused,
  no packet leaves and ``FREE_SLOTS`` stays 0; the further round is refused whole (16 of 16).
  ``commit_ranges`` fails on the ID (0x50570103 against 0x50570104). On ECO 4's RTL the same
  bench passes all 12 runs: 0 of 320 cells of the rounds refused, 169 and 168 packets out in
  the rounds, ``FREE_SLOTS`` 50 and 51 after them.

idle-2
  ``reclaim_engines``, in its first form with a cell-mode VC on each engine, on release
  1.6's RTL: on every engine the VC without a timer is still open 26,750 cycles after a cell
  was refused. On ECO 4's RTL each engine's VC closes 1,000 to 5,000 cycles after the
  refusal. In its final form, with an SDU on each engine, each closes within 4,750 cycles,
  and the run ends at 219,055 core cycles.

engines2-1
  A copy with ``ENGINES`` set to 2 in the RTL's top and the testbench package. Both runs
  with the new checks pass: in the idle holder passes 4 of 80 cells of the rounds are
  refused before a sweep reaches a holder, and 40 and 41 packets leave; in
  ``reclaim_engines`` each engine's VC closes within 22,500 cycles. ``workload``,
  ``random_order`` and ``first_packets`` fail on their rate at two engines (4.19 to 4.66
  cycles a cell), which the bench holds for eight.

mutant-copy-1
  The two survivors of run mutants-eco4-1 in the control draw, made by hand in copies of the
  RTL: ``cfg.timer == 0`` taken as 1 in engine 2's close, and as 0 in engine 1's. Each copy
  fails ``sdu_lengths,then=reclaim_engines``: the first on early closes of packets with the
  1,000-tick timer (``VC 388 packet of 25 cells closed at cycle 38902, timer allows
  1498679``), the second on engine 1 (``VC 890 without a timer still open 26750 cycles after
  a cell was refused``). Both still fail with the final form of the run.

mutant-copy-2
  Mutant 27 of seed 3 (run mutants-eco4-3), made by hand: engine 0's discard while out of
  slots leaves ``discarding`` clear. The final form of ``reclaim_engines`` fails on it
  (``VC 1148 not discarding the rest of its SDU``, and ``EV_SDU_DISCARD`` at 9 against 8).

Mutant draws
------------

mutants-eco4-1
  ``signoff run signoff/pwe_eco.toml --only mutants --seed N`` for seeds 1 and 2 on ECO 4's
  RTL before ``reclaim_engines``, 4 cores each. Seed 1 catches 25 of 30 over all modules,
  one short of the bar as on releases 1.0 and 1.6, with the same five survivors as the
  testbench notes list for it, and 18 of 20 in control logic: number 96 (the reset value of
  ``send_beat``) as before, and number 99, ``cfg.timer == 0`` stuck at 1 in engine 2's
  close. Seed 2 passes, with a new control survivor, number 90, the same term stuck at 0 in
  engine 1. Seed 0, in CI's function step at e0f1400, passes and leaves the two survivors
  that the notes list.

mutants-eco4-2
  Seeds 1 and 2 again with ``reclaim_engines`` in its first form (commit 9732912). Mutants 99
  and 90 are caught; every survivor is one that the notes list for its seed. Seed 1 catches
  25 of 30 and 19 of 20, seed 2 passes.

mutants-eco4-3
  Seeds 3 and 4 on that bench (commit 9cbf02b). Seed 3 passes but leaves a new survivor,
  number 27: ``mode_sdu & sweep_close`` stuck at 0 in engine 0's ``dec_keep_discarding``
  (run mutant-copy-2). Seed 4 passes with the survivors that the notes list for it, under
  new numbers. A release run started on 9cbf02b was stopped in its first sign-off when this
  draw showed the survivor.

mutants-eco4-4
  Seeds 1 to 4 on the final testbench (commit 28baddb), two at a time on 4 cores each, 9 to
  11 minutes a draw. Mutant 27 of seed 3 is caught, and every survivor is a row of the
  testbench notes' table: seed 1 catches 25 of 30 and 19 of 20 (one short over all modules),
  seed 2 28 and 19, seed 3 29 and 19, seed 4 26 and 18.

Layouts
-------

layout-7
  ECO 4's netlist (93,452 cells) with release 1.6's flow and settings. The routing stage
  stopped: setup at -72.6 ps on global routes after its repair, below the -50 ps from which
  detailed routing starts. The worst path ran from ``pkt_ready`` to the skid register's
  clock gate in the packer. The placer had put the gate's enable logic (a NOR2 and an AND2)
  110 um north of the pin, beside the packer, whose other inputs there had 209 and 166 ps to
  spare; the path went north and back, 290 um of wire for a span of 159 um, with six
  buffers: 194 ps from the pin to the gate against 98 ps in release 1.6's layout. The tree
  stage had judged the miss out of reach (-91 ps after its repair) and taken fewer steps.
  The placement stage had ended at -60 ps on the bus gate, with ideal clocks.

price-1
  As layout-7 with the repairs' price of area raised for the new layout. It moved global
  placement too, and the placement stage ended at -120.8 ps on the skid gate; stopped at the
  tree stage.

layout-8
  As layout-7 with the logic that ``pkt_ready`` feeds, three cells deep (25 cells), held
  beside its pin through global placement. The placement stage ended at -38.5 ps on a
  crossbar data gate, the tree stage at +10.9 ps with no end failing, and routing at +11.1
  ps setup and +7.5 ps hold. The ECO stage then stopped: one clock pin, a copy of engine
  6's read gate 60 um from its leaf buffer, read 63.5 ps at SS, and 60.7 ps once that
  buffer had the largest size, over the 60 ps limit.

ndr-1, ndr-2
  layout-8's ECO stage with the tree's wide routing rule given to the two leaf nets over
  57 ps, without and then with their driver pins taken off and back on. The router kept the
  nets' wires, and the stage ended as layout-8's.

layout-9
  layout-8 with the ECO stage giving each clock pin over 57 ps that lies more than 40 um
  from its driver a tree buffer of its own, halfway along. Two pins were split (engine 6's
  write-back gate, 88 um away, and the read gate copy), and the stage ended at +12.7 ps
  setup, +7.7 ps hold and no slew or capacitance fault. Release 1.4's layout, rebuilt with
  these scripts, is byte for byte as before (final DEF 522b94fd...).

layout-10
  Run release-1.7's routed database (commit 28baddb) with the ECO stage of commit dc7dbd8,
  which feeds a split pin's new buffer from the leaf buffer's input net: engine 6's state
  word gate from ``clknet_leaf_1_core_clk`` and the read gate copy from
  ``clknet_leaf_9_core_clk``. The registers' insertion at SS is 411.6 / 425.0 / 441.9 ps
  (min, mean, max), a spread of 30.2 ps against 57.6 ps, with the worst tree pin at 54.2
  ps. The stage ends at +15.1 ps setup and +7.7 ps hold, with no slew or capacitance fault.
  ``make handoff check_handoff`` on it: every budget is met at SS and TT (least 29.5 ps,
  ``pkt_ready`` setup at SS) and at FF but one, ``pkt_ready``'s hold, 2.6 ps over as in run
  release-1.7; the packet bus outputs' least hold margin at FF is 18.1 ps. The checks
  against a sign-off run failed, as expected, since the last sign-off run was of layout-9.
  Final DEF a4d42f9f....

layout-11
  layout-10 with an ECO stage that repaired ``pkt_ready``'s hold with its minimum input
  delay lowered by a margin for the repair alone. A margin of 14 ps inserted 263 hold
  buffers and took the eight failing ends of the packer to at least 19 ps in the stage's
  terms, but the fast view's excess only from 2.6 to 1.1 ps; a margin of 18 ps left the
  packer's ``pkt_sop`` at -5.1 ps, which the repair could not mend, and inserted 259 buffers
  elsewhere. The ends that bind the view are the packer's ``pkt_empty`` and ``pkt_sop``
  registers (least hold from the pin, timed on the views' constraints), and the same
  registers' paths from the pin are among its setup-critical ones: sign-off's worst setup at
  TT is ``pkt_ready`` to ``pkt_eop``. The change was not kept.

Release runs
------------

release-1.7
  ``make signoff ECO_SIGNOFF_FLAGS=--record`` and then ``make handoff check_handoff`` from a
  clean clone of 28baddb, with the locked files beside it and ``build/`` on a new empty
  folder, 2 h 11 min and 18 min. Release 1.4: **SIGNOFF OPEN** on its listed area goal, own
  checks pass, final DEF 522b94fd... as before. Release 1.7 (layout-9, final DEF
  442042fb...): **SIGNOFF OPEN** on its listed area and power goals (20,511 um2 and 139.2 mW),
  with frozen 5 of 5, lock 2 of 2, setup +16.9 ps at SS and hold +7.6 ps at FF; mutants 29
  of 30 and 19 of 20 (seed 0). Its own checks failed on the layout cells row only: 3,371
  hold buffers meet the bar of 4,000, and the pending row written for release 1.6's 4,037
  still stood (removed in bca3472). ``make check_handoff`` failed on three budgets of the
  views: ``pkt_ready``'s setup at SS, 1.0 ps over, its hold at FF, 2.6 ps over, and the
  hold of packet bus outputs at FF, up to 5.6 ps over (the log names the first ten misses).
  The top of the core clock's insertion range in the views, 467.0 ps at SS against 436.5 ps
  in layout-10, came from the ECO stage's two split clock pins.

release-1.7-2
  ``make signoff ECO_SIGNOFF_FLAGS=--record`` and then ``make handoff check_handoff`` from a
  clean clone of the release commit bca3472, with the locked files beside it and ``build/``
  on a new empty folder, 2 h 15 min and 20 min. Release 1.4: **SIGNOFF OPEN** on its listed
  area goal, own checks pass, final DEF 522b94fd... as before. Release 1.7: final DEF
  a4d42f9f..., the layout of run layout-10, **SIGNOFF OPEN** on its listed area and power
  goals, and its own checks pass (3,245 hold buffers and 23,954 buffers and inverters against
  bars of 4,000 and 25,000). Sign-off's setup slack is +24.1 ps at SS and its hold slack
  +20.8, +12.2 and +7.6 ps at SS, TT and FF; 119,922 cells, 20,504 um2, 139.2 mW, with the
  clock tree buffers at 14.9 mW against 13.0 in release 1.6. ``make check_handoff`` fails on
  one arc, the input hold of ``pkt_ready`` in the fast view. Its one clock branch over the
  constraints' clock-path limit on sign-off's extraction, 64.0 ps at
  ``clkbuf_3_1_0__036139_/A``, is recorded in ``runs/slew-1.rst``.

  Sign-off of release 1.7, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  frozen       5 of 5 items passed, 443 s
    PASS  lvs          7 of 7 items passed, 746 s
    PASS  electrical   13 of 13 items passed, 796 s
    PASS  slack        36 of 36 items passed, 807 s
    PASS  power        4 of 4 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 2275 s
    PASS  gatesim      24 of 24 items passed, 2857 s
    PASS  routing      6 of 6 items passed, 3046 s
    PASS  mutants      2 of 2 items passed, 3136 s
    PASS  drc          3 of 3 items passed, 3741 s
    OPEN  goals        3 of 5 items passed, 0 s
            fail cell_area_um2: 20504 (at most 20000) [open: ...]
            fail power_mw: 139.19 (at most 137.2) [open: ...]
    SIGNOFF OPEN pwe_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
      rebuilt, levels, faults, record

  ``make check_handoff``, the budget lines of the three views::

    PASS pwe_slow_budgets: 1051 arcs judged, least margins: setup 29.5 ps (pkt_ready setup),
      hold 13.4 ps (pkt_ready hold), clock_to_out 38.8 ps (cell_ready clock_to_out),
      output_hold 75.1 ps (pkt_data[142] output_hold), ...; over:
    PASS pwe_typical_budgets: 1051 arcs judged, least margins: setup 111.3 ps (pkt_ready
      setup), hold 4.6 ps (pkt_ready hold), ...; over:
    FAIL pwe_fast_budgets: 1051 arcs judged, least margins: setup 151.5 ps (pkt_ready setup),
      hold -2.6 ps (pkt_ready hold), clock_to_out 177.3 ps (cell_ready clock_to_out),
      output_hold 18.1 ps (pkt_data[123] output_hold), ...; over: {pkt_ready hold 2.6 ps over}
    PASS handoff_sdc_func: pwe_func.sdc alone gives the sign-off slack within 1.0 ps, ...
    PASS handoff_sdc_shift: pwe_shift.sdc alone gives the sign-off slack within 1.0 ps, ...

  The excerpts are cut at "..." and folded; the reason texts of the two goals are those of
  the pending list at bca3472, which named release 1.6's figures and were brought to this
  run's afterwards.

release-1.7-3
  ``make signoff ECO_SIGNOFF_FLAGS=--record`` and then ``make handoff check_handoff`` from a
  clean clone of the release commit 8102546, with the locked files beside it and ``build/``
  on a new empty folder, 2 h 26 min and 19 min. Release 1.4: **SIGNOFF OPEN** on its listed
  area goal, own checks pass, final DEF 522b94fd... as before, clock report 55.3 ps at SS
  at worst. Release 1.7: final DEF 702e943d..., the layout of run layout-12 (run
  release-1.7-2's placement, tree and routing byte for byte, with
  ``clkbuf_2_1_0__036139_`` a BUFx16f in place of a BUFx8), **SIGNOFF OPEN** on its listed
  area and power goals with the same figures as release-1.7-2: setup +24.1 ps at SS, hold
  +20.8, +12.2 and +7.6 ps at SS, TT and FF, 119,922 cells, 20,504 um2, 139.2 mW. Its own
  checks pass, the clock report at 56.2, 53.4 and 52.1 ps at SS, TT and FF on sign-off's
  extraction, none over 60 ps. ``make check_handoff`` fails on the same one arc as
  release-1.7-2, the input hold of ``pkt_ready`` in the fast view, 2.6 ps over; the three
  views' budget lines and their ranges of margin against sign-off read as in release-1.7-2.
  The figures of
  ``runs/signoff.csv`` come from this run.

  Sign-off of release 1.7, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 979 s
    PASS  electrical   13 of 13 items passed, 1019 s
    PASS  slack        36 of 36 items passed, 1033 s
    PASS  power        4 of 4 items passed, 1754 s
    PASS  clocks       16 of 16 items passed, 2352 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  gatesim      24 of 24 items passed, 2759 s
    PASS  routing      6 of 6 items passed, 3086 s
    PASS  mutants      2 of 2 items passed, 3197 s
    PASS  drc          3 of 3 items passed, 3721 s
    OPEN  goals        3 of 5 items passed, 0 s
            fail cell_area_um2: 20504 (at most 20000) [open: ...]
            fail power_mw: 139.19 (at most 137.2) [open: ...]
    SIGNOFF OPEN pwe_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
      rebuilt, levels, faults, record

  The own checks' clock report on release 1.7::

    PASS clock_slew: slow func: worst 56.2 ps against 60 ps, 0 pins over, 2 clocks
    PASS clock_slew: typical func: worst 53.4 ps against 60 ps, 0 pins over, 2 clocks
    PASS clock_slew: fast func: worst 52.1 ps against 60 ps, 0 pins over, 2 clocks
    PASS clock_slew: slow shift: worst 56.2 ps against 60 ps, 0 pins over, 2 clocks
    PASS clock_slew: typical shift: worst 53.4 ps against 60 ps, 0 pins over, 2 clocks
    PASS clock_slew: fast shift: worst 52.1 ps against 60 ps, 0 pins over, 2 clocks

  ``make check_handoff``, the fast view's budget line::

    FAIL pwe_fast_budgets: 1051 arcs judged, least margins: setup 151.5 ps (pkt_ready setup),
      hold -2.6 ps (pkt_ready hold), clock_to_out 177.3 ps (cell_ready clock_to_out),
      output_hold 18.1 ps (pkt_data[123] output_hold), ...; over: {pkt_ready hold 2.6 ps over}

  The excerpts are cut at "..." and folded, and the sign-off excerpt keeps 12 of its 28
  passing checks' lines; the reason texts of the two goals are those of the pending list at
  8102546, which named run release-1.7-2 and were brought to this run's afterwards, with the
  same figures.

handoff-1
  ``make handoff check_handoff`` in run release-1.7-3's build, with commit 3656506's
  Makefile, which copies the reference extraction of the final DEF to the hand-off SPEFs in
  place of a second extraction, 15 min. The Liberty views, abstract, netlist, GDS and
  constraints are byte for byte those of release-1.7-3, the three SPEFs the same but for the
  date line, and the check prints the same PASS, INFO and FAIL lines: it fails on
  ``pkt_ready``'s input hold at FF, 2.6 ps over, as before.

ci-28
  ``bash .ci/run`` from a clean clone of bca3472 with the locked files beside it, an empty
  home folder and a bare environment: 12 of 12 steps in 27 minutes, lock passing in both
  configurations; final DEFs 522b94fd... (release 1.4) and a4d42f9f... (release 1.7).

ci-29
  As ci-28 on a177a5d, after the ECO stage builds its list of tree buffer masters once and
  the pending list has the hand-off views' row: 12 of 12 steps in 25 minutes, lock passing
  in both configurations; final DEFs 522b94fd... and a4d42f9f..., both layouts byte for byte.

ci-30
  As ci-29 on 2d0c1c6, after the ECO stage judges the tree's slew on OpenROAD's extraction:
  12 of 12 steps in 39 minutes, lock passing in both configurations; final DEFs 522b94fd...
  and 702e943d..., both layouts of run release-1.7-3 byte for byte.

ci-31
  As ci-30 on 9245f44, after the documents and records of run release-1.7-3: 12 of 12 steps
  in 29 minutes, lock passing in both configurations; final DEFs 522b94fd... and
  702e943d..., unchanged.

ci-32
  As ci-31 on d0a489a, after the hand-off SPEF is taken from the reference extraction: 12 of
  12 steps in 29 minutes, lock passing in both configurations; final DEFs 522b94fd... and
  702e943d..., unchanged.
