Signoff-9: make signoff of release 1.4
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working clone at commit 79c2123 with a
new empty build folder: synthesis of ``rtl/``, the layout from floorplan to GDS, the
sign-off command on ``signoff/pwe.toml`` on 8 cores, and every own check, in 80 minutes. The
command wrote the new main figures to ``runs/signoff.csv``. ``make handoff check_handoff``
then ran on the same build (section "Hand-off").

The synthesized netlist is that of run signoff-8, and the final DEF that of signoff-8 and of
run spares-6: the spare stage, the context gates' shared buffers, the spare flops' clocks
after the tree and the ECO stage's clock driver sizing (``runs/spares-1.rst``).

Verdict
-------

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 20687 (at most 20000) [open: ...]
    SIGNOFF OPEN pwe (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The open goal is the row of ``tb/pending``: cell area 20,687 um2 against 20,000, of which
the spare cells are 70.7 um2. The power goal passes with 132.61 mW against 137.2, and the
setup goal with 13.9 ps against 10, on ``pkt_ready`` into the packet stage as before. Bench,
coverage (99.5% of lines, 99.3% of branches), mutants (29 of 30 and 20 of 20, the survivor
``~read_waited`` inverted in ``u_wxbar.urgent``, argued in ``tb/README.rst`` as in release
1.3), gate-level simulation
from four starts, both equivalence checks, LVS with the spares' open outputs and tie nets,
DRC, electrical, the drop and every timing check pass. Every own check passes
(``signoff_figures``)::

    PASS slvt_share: 20246 of 119651 cells are SLVT, 16.9% (at most 28%)
    PASS ir_drop_VDD: 1.13% static drop (at most 3%)
    PASS ir_drop_VSS: 1.31% static drop (at most 3%)
    PASS bank_read_slack: worst 77.9 ps on bank 0, 0 of 16 banks negative
    PASS clock_slew: slow func: worst 56.2 ps against 60 ps, 0 pins over, 2 clocks
    PASS memory_access: 36 memories, 40350 cycles, access rate 6.57 %, clock rate 6.57 %,
      macro clock power 9.382 mW gated against 142.839 mW ungated
    PASS layout_cells: hold buffers 2987 (bar 4000), added buffers inverters 23727 (bar 25000)
    PASS spare_reach: 118995 cells of the function, nearest cluster centre 46.0 um at worst
      (limit 50 um), 0 beyond
    PASS revision_ties: 32 of 32 bits tied, revision 0x50570101, own spare tie of the other
      value within 0.2 um at worst (limit 20 um); 0 faults

Against release 1.3
-------------------

=============================================  ===============  ===============
figure                                         signoff-7 (1.3)  signoff-9 (1.4)
=============================================  ===============  ===============
setup, func, SS (ps)                           +11.9            +13.9
hold, func, FF (ps)                            +8.0             +6.7
power at TT, workload (mW)                     137.23           132.61
cells, cell area (um2)                         119,388, 20,588  119,651, 20,687
spare cells, revision ties                     none             656 (70.7 um2), 32
hold buffers (bar 4,000)                       3,717            2,987
hold buffers at memory pins                    1,444            1,283
buffers and inverters added (bar 25,000)       24,379           23,727
memory lead and shared memory clock buffers    11               32 and 8
SLVT cells                                     15.7%            16.9%
static drop, VDD and VSS                       1.14%, 1.19%     1.13%, 1.31%
bank read slack, worst (ps)                    83.4             77.9
core clock, clock report, SS (ps)              423.1 / 438.5    414.8 / 432.8
                                               / 455.2          / 452.9
memories' clock pins, SS (ps)                  382.6 to 445.8   379.4 to 438.2
clock-path slew, SS (ps)                       53.0             56.2
mutants, all and control                       29/30, 20/20     29/30, 20/20
=============================================  ===============  ===============

The worst hold at FF is 6.7 ps, on the fabric clock's input ``ahb_hwdata[16]`` into
``u_ahb.xwdata[16]``. Power falls by 4.6 mW: by the access counters the banks' clock pins
draw 2.35 mW against 6.76 mW (run watch-3), and the spare cells draw 0.021 mW.

Hand-off
--------

``make handoff check_handoff`` on the same build took 23 minutes and passed every part: the
abstract against the pin list and the specification's layers, the abstract and slow view
read by a top with the kit's views alone, each corner's timing view against the port budgets
and against sign-off's timing of the same arcs (1,053 arcs, none better for the chip by more
than 0.5 ps), and each mode's constraints read alone. The least margins against the port
budgets::

    PASS pwe_slow_budgets: 1051 arcs judged, least margins: setup 20.6 ps (pkt_ready setup),
      hold 15.3 ps (pkt_ready hold), clock_to_out 30.8 ps (pkt_data[95] clock_to_out), ...
    PASS pwe_typical_budgets: 1051 arcs judged, least margins: setup 103.0 ps (pkt_ready
      setup), hold 9.9 ps (pkt_ready hold), ...
    PASS pwe_fast_budgets: 1051 arcs judged, least margins: setup 140.4 ps (pkt_ready setup),
      hold 4.8 ps (cell_data[31] hold), ...

The views' clock tree paths for ``core_clk`` run from 358.9 to 442.3 ps at SS at a sharp
edge (release 1.3: 358.2 to 443.1 ps), and the input hold at FF, 2.2 ps in release 1.3
(review finding G-7), is 4.8 ps.

RTL changes against release 1.3
-------------------------------

==========================  ==================================================================
file                        change and reason
==========================  ==================================================================
``pwe_bank.sv``             the clock enable is the access ``ce`` alone; the window register
                            and the ``init_done`` input are gone, since the bank model now
                            counts core cycles (run watch-3)
``pwe_sram_256x256.sv``     the gate takes ``ce``, as in the other memory wrappers; the
                            ``clock_en`` input is gone
``pwe.sv``                  ``init_done`` no longer goes to the banks
``pwe_csr.sv``              ``ID`` reads ``{32{id_hit}} & revision``, with each bit from a
                            ``pwe_tie`` of its own, so that a change in the metal layers alone
                            can set any revision
``pwe_clock_gate.sv``       the ``pwe_tie`` wrapper of the kit's tie cells, beside the clock
                            gate's, since the design file's list of sources is locked (run
                            signoff-8)
==========================  ==================================================================

No port, register of the register map or cycle at the ports changed, and ``ID`` still reads
0x50570101. The whole difference, from ``git diff 9bb2390 -- rtl/``:

.. literalinclude:: signoff-9-rtl.diff
   :language: diff
