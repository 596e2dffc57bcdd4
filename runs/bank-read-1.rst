Bank-read-1: every stage and gate enable of the bank read
=========================================================

The bank read latency counts from the request registered in the builder to the data in the
builder data register, five edges. ``scripts/bank_read_slack.tcl`` timed only the command
into the memory and the memory, pair and row stages. It left out the request stage, the
select into ``read_taken`` and ``pair_capture``, and the enables of the clock gates that
clock the read, and its exception check read only multicycle and false paths in the
constraint files that named three instances.

The check now times these stages, per bank:

===========  =====  ================================================================
stage        edges  from and to
===========  =====  ================================================================
request      0-1    ``u_builder.rd_req``, ``rd_bank``, ``rd_row`` to the bank's
                    ``u_wxbar.bank_ce``, ``bank_we``, ``bank_rd_sel``, ``bank_addr``
command      1-2    ``bank_ce``, ``bank_we``, ``bank_addr`` to the memory's ``ce_in``,
                    ``we_in``, ``addr_in``
select       1-2    ``bank_rd_sel`` to ``g_bank[b].u_bank.read_taken`` and
                    ``u_rxbar.pair_capture``
memory_gate  1-2    ``bank_ce`` to the enable of ``g_bank[b].u_bank.u_sram.u_clock_gate``
memory       2-3    the memory's ``rd_out`` and ``read_taken`` to ``u_rxbar.g_pair[p].data``
pair_gate    2-3    ``pair_capture`` to the enables of ``g_pair[p].u_gate`` and its copies,
                    and to ``pair_loaded``
pair         3-4    ``g_pair[p].data`` and ``pair_loaded`` to ``g_row[r].data``
row_gate     3-4    ``pair_loaded`` to the enables of ``g_row[r].u_gate`` and its copies,
                    and to ``row_loaded``
row          4-5    ``g_row[r].data`` and ``row_loaded`` to ``u_rxbar.rd_data``
data_gate    4-5    ``row_loaded`` to the enable of ``u_rxbar.u_data_gate``
===========  =====  ================================================================

Once for all banks it times the request registers back into themselves through
``rd_accept`` and into every clock gate enable that they reach, which are the write
crossbar's two half data gates and the builder's twelve landing gates with their copies.
The tree stage copies gates (``clone_N_u_rxbar_g_pair_0__u_gate_u_icg`` and so on, 111 of
the pair gates and 16 of the row gates on this layout), so the check finds the gates by
walking back from the registers' clock pins to the first gate, not by name.

Each start register is timed alone, at setup and at hold, to every end of its stage that it
reaches in the netlist. Every such pair must have a constrained path, and each path must be
a register or gate check between core_clk edges one cycle apart (hold on the launch edge),
with no path delay. The constraints that the timer holds are then written out with
``write_sdc`` and read back: every exception, disabled arc and case analysis whose objects
touch the read's cone fails, as does a constant on a pin of the cone.

Release layout
--------------

The run used the routed layout of commit 4db9838 (before ECO 2's RTL change, with the same
names), copied into a build folder of its own, with the script of commit 80fc04d on 4
threads, in 15 seconds. It passes: 31,868 start and end pairs timed, none of the 8
exceptions and case analyses in the timer touches the read's 42,678 pins, and none of those
pins is constant. The old script on the same copy gave the figures of run signoff-9.

====  =======  ==========================  ============  =========
bank  request  next worst stage            worst, new    worst, old
====  =======  ==========================  ============  =========
0     37.5     row 77.9                    37.5          77.9
1     35.9     row 77.9                    35.9          77.9
2     38.4     row 77.9                    38.4          77.9
3     40.1     row 77.9                    40.1          77.9
4     37.0     pair 94.3                   37.0          98.2
5     38.1     pair 94.3                   38.1          98.2
6     37.8     row 98.2                    37.8          98.2
7     44.4     row 98.2                    44.4          98.2
8     43.2     row 99.0                    43.2          99.0
9     43.9     row 99.0                    43.9          99.0
10    35.3     row 99.0                    35.3          99.0
11    35.7     row 99.0                    35.7          99.0
12    38.8     memory 92.9                 38.8          92.9
13    43.4     row 121.2                   43.4          125.4
14    33.5     memory 121.2                33.5          121.2
15    32.1     memory 111.3                32.1          111.3
====  =======  ==========================  ============  =========

Slacks are in ps at the slow corner. The request stage is the tightest in every bank, worst
on bank 15::

    worst 32.1 ps, bank 15, stage request: u_builder.rd_bank[2]$_DFFE_PP_/QN -> u_wxbar.bank_addr[123]$_DFF_P_/D
    request registers to themselves: 112.0 ps, u_builder.rd_bank[0]$_DFFE_PP_/QN -> u_builder.rd_row[1]$_DFFE_PP_/D
    request registers to gate enables: 19.6 ps, u_builder.rd_bank[0]$_DFFE_PP_/QN -> u_wxbar.g_half[1].u_data_gate.u_icg/ENA

The last line is the path that run cts-3 found at -32.1 ps before repair. The gate enables
of the read have 153.7 ps or more at the memory gates (bank 7), 137.7 ps at the pair gates
(pair 7), 117.4 ps at the row gates (pair 3) and 130.4 ps at the builder data gate (row 1).
The pair stage of banks 4 and 5 drops from 239.3 to 94.3 ps and the row stage of banks 12 to
15 from 125.4 to 121.2 ps, because ``pair_loaded`` and ``row_loaded`` now count as starts.

Bad inputs
----------

Each bad input is a copy of the constraints with one line added to the functional mode's
file, or the real constraints with ``BANK_PERIOD``. Every one exits 1. The timing column
counts faults found on the paths, the record column those found in the timer's constraints.

=================  ==========================================================  ======  ======
input              change                                                      timing  record
=================  ==========================================================  ======  ======
false_partial      ``set_false_path`` from ``rd_row[3]`` to ``bank_addr[43]``  2       1
multicycle_wxbar   ``set_multicycle_path -setup 2`` and ``-hold 1`` to         80      2
                   ``u_wxbar.bank_rd_sel*``
max_delay_gate     ``set_max_delay 1000`` to the builder data gate's enable    8       1
min_delay          ``set_min_delay 0`` from ``row_loaded*``                    1,028   1
disable            ``set_disable_timing`` on bank 5's ``read_taken``           512     1
case               ``set_case_analysis 0`` on ``rd_row[5]``'s output           34      12
clock_multicycle   ``set_multicycle_path -setup 2`` core_clk to core_clk       31,982  1
lib_disable        ``set_disable_timing -from CLK -to GCLK`` on the builder    6,440   1
                   data gate's master
through_net        ``set_false_path -through`` the net of ``row_loaded[1]``    515     1
setup_only         ``set_multicycle_path -setup 2`` from ``row_loaded*``       2,060   1
period 620         ``BANK_PERIOD=620``                                         2       0
=================  ==========================================================  ======  ======

A few of the lines, shortened::

    FAIL: request 5: no setup path from u_builder.rd_row[3]$_DFFE_PP_ to u_wxbar.bank_addr[43]$_DFF_P_/D, though the netlist connects them
    FAIL: request 0: u_builder.rd_req$_SDFFE_PP0P_ -> u_wxbar.bank_rd_sel[0]$_SDFF_PP0_/D at setup is captured +1 cycles from a plain check's edge, as by a multicycle path
    FAIL: data_gate 0: u_rxbar.row_loaded[0]$_SDFF_PP0_ -> u_rxbar.u_data_gate.u_icg/ENA at setup is timed by a set_max_delay or set_min_delay
    FAIL: set_disable_timing ICGx5_ASAP7_75t_L touches the read path
    FAIL: _109996_/A on the read path is held at 0
    FAIL: 16 banks have a read path with negative setup slack
    FAIL: request registers to gate enables: negative setup slack

The setup-only multicycle fails at hold too, as it moves the hold edge with the setup edge.
``scripts/signoff_figures.py`` now reads the ten stage columns and the two lines of the
request registers. It passes on the new report and fails on a report with one stage shown as
``none``, without the request registers' lines, with a negative gate enable figure, or
missing.

Weaknesses
----------

- A path is judged one cycle long when its required time lies within a quarter period of a
  plain check's. A multicycle path or a path delay is caught, but an easing of a few ps by a
  clock latency, uncertainty or derate set on a pin or instance of the read is not, and the
  timer's record leaves those commands out. With ``BANK_PERIOD`` far under 678 ps the
  quarter period nears the uncertainty and the pessimism removal.
- The paths are timed for each start and end pair, worst path only. An exception through
  another route between the same pair shows only in the timer's record.
- The record judges an exception by whether each of its from, to and through lists touches
  the read's cone, so an exception between two cone objects that no read path joins fails
  too.
- The figures are those of the previous RTL's layout. The check has not been run on the
  layout of the current commit, whose figures the floorplan note and the README still lack.
- Hold slack is timed on every pair but not reported.
