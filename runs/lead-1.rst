Lead-1 to lead-5: a cap on the context memories' clock lead
============================================================

Run signoff-6 left the hand-off views' input hold short of the port budgets by up to 8.0 ps
(``tb/pending``, review finding G-6). The views give each clock one shortest clock tree path,
and that path was a context memory's: the tree stage moves the 16 context gates two levels
up the tree, where they land at different depths, and on signoff-6 their memories led the
registers' mean clock arrival by 24 to 45 ps at FF and 38 to 71 ps at SS. Two attempts had
failed there (runs inputs-1 and gate-8, in runs/signoff-6.rst): repair at the inputs cost
setup, and all 16 gates one level up cost the hold buffers at the context memories' data
pins. The earliest memories alone set the views' shortest path, so these runs delay only
those that lead by more than a limit, by a buffer ahead of the gate's clock pin
(``flow/memory_lead.tcl``), and leave the rest of the lead in place.

Each run took signoff-6's placement (commit ea85bce's netlist and scripts) through the
layout to the final database with the scripts named, then wrote the three views as ``make
handoff`` does and ran ``scripts/check_liberty.tcl`` on each. Only the check's budget part
is read here: its comparison with sign-off reads signoff-6's files and fails on these
layouts by construction. Hold buffers and buffers and inverters added are
``scripts/layout_cells.py``'s counts against the bars of 4,000 and 25,000; setup and hold
are the flow's final figures at SS and FF. The leads are early arrivals at FF.

=========  ==============================  =======  ==========  ==========  =======  ======  ======  ========
run        where the leads are judged      buffers  views' FF   views' SS   hold     added   setup   cells
                                                    input hold  input hold  buffers  bufs    hold    um2
=========  ==============================  =======  ==========  ==========  =======  ======  ======  ========
signoff-6  no cap                          0        -8.0        -7.6        3,588    24,169  +15.0   20,604
                                                                                             +7.7
lead-1     tree stage, placement           8        -1.2        +16.3       3,886    24,605  +13.9   20,844
           estimates, FF 31 / SS 57 ps                                                       +7.2
lead-2     routing stage, global routes,   12       -1.2        -2.3        4,339    25,028  +15.8   20,667
           FF 28 / SS 57 ps                                                                  +7.5
lead-3     tree stage, placement           11       +2.2        +5.2        3,717    24,379  +13.1   20,588
           estimates, FF 26 / SS 57 ps                                                       +8.0
=========  ==============================  =======  ==========  ==========  =======  ======  ======  ========

Lead-1 delayed 8 of the 16 context memories by one BUFx8 each, about 13 ps at FF and 13 to
25 ps at SS. The views' shortest path at FF moved from 243.4 to 249.2 ps, and SS and TT
passed, but at FF ``cell_data[123]`` still missed hold by 1.2 ps. The leads judged on
placement estimates came out 0 to 8 ps larger on the routed layout, 4 ps on average, and
three memories left under the limit at 28 to 31 ps on estimates ended at 32 to 34 ps. Lead-1's
hold buffers at memory pins went from 1,277 to 1,435; the rest of its change (flop D hold
buffers +262, SLVT cells 21.9% against 17.6%) came with a different course of setup repair.

Lead-2 judged the leads on global routes instead, in the routing stage ahead of its
repairs, where the estimates are closer to the routed layout. But the memories' data pins
had already been repaired against the earlier clocks in the tree stage, and the routing
stage added a second buffer on top: hold buffers at memory pins came to 2,074, and both bars
were broken. Its views also missed setup at SS on ``cell_data[107]`` by 1.4 ps. Not taken.

Lead-3 goes back to the tree stage, ahead of its hold repair, with the limit at FF lowered
from 31 to 26 ps for the estimates' drift. It delayed 11 memories. On the routed layout the
largest lead at FF, measured as the stage measured it, is 28.2 ps (engine 0's state memory),
against 33.6 in lead-1 (signoff-6: 44.6 ps at the midway arrival), and the views' clock tree
paths run from 252.1 to 309.7 ps at FF and 358.2 to 443.1 ps at SS (signoff-6: 243.4 to
312.9 and 347.9 to 446.4). The budget check passes at every corner::

    PASS pwe_slow_budgets: 1051 arcs judged, least margins: setup 13.2 ps (cell_data[39] setup),
      hold 5.2 ps (pkt_ready hold), clock_to_out 19.2 ps (pkt_valid clock_to_out), ...
    PASS pwe_typical_budgets: 1051 arcs judged, least margins: setup 83.6 ps (pkt_ready setup),
      hold 5.4 ps (scan_in[0] hold), ...
    PASS pwe_fast_budgets: 1051 arcs judged, least margins: setup 115.4 ps (pkt_ready setup),
      hold 2.2 ps (cell_data[110] hold), ...

Its memory pins took 1,444 hold buffers (167 more than signoff-6), and both bars hold. The
method went into commit ec014cd, whose ``make signoff`` is run signoff-7 (final DEF identical
to lead-3's).

A review of lead-3's layout (design review findings G-7 to G-9) found that the stage's mean
also took the 112 ``hclk`` registers, which made every lead read 0.8 ps short at FF, and that
a buffer moves the other memories on its tree net by up to 1.0 ps after they were judged.
Lead-4 ran the tree stage alone on the same placement with the mean over the core clock's
registers, every moved memory judged again after each pass, and the FF limit at 27 ps for the
shifted mean. It delayed the same 11 memories, by one buffer each, the second pass added
none, and its ``5_cts.def`` is lead-3's, so the later stages give lead-3's layout. Lead-5
ran the tree stage again after the cap was made to walk the stage's own list of moved gates
instead of rebuilding it from the settings (commit cc6e854), and its ``5_cts.def`` is again
lead-3's.

The margins are small: 2.2 ps of input hold at FF. The memories left without a buffer drift
most from the estimates to the routed layout, up to 6.8 ps at FF and 10.0 ps at SS on
lead-3, and engine 0's state memory, judged at 21.5 ps, sets the views' shortest path 28.3
ps ahead of the core clock registers' mean. A layout whose estimates drift further can fail
the check again (review finding G-7, open), and ``make check_handoff`` is what shows it.
