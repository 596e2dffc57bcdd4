Watch-3: the bank model's slot watch on core cycles
===================================================

Release 1.4 gates each cell buffer bank's clock on its access alone. The bank model's slot
watch counted the macro's own clock edges as core cycles, which held only while ``pwe_bank``
kept the clock running for seven cycles after each write (run gate-0). With the clock on the
access alone a bank sees one edge between a write and a read that may come many cycles later,
so the watch would fail correct reads, and its 64 edges of settling would end only after the
first cells were written.

The model ``tb/macros/fakeram7_256x256.sv`` now takes the core cycle of each edge from the
simulation time and the core clock period. Every bench run gets the period as ``+period_ns``,
from which the top-level bench also makes its core clock. The model reads it once, pins its
time unit to 1 ns with a precision of 1 ps, and rounds the time over the period to the nearest
cycle. The bound of 8 cycles (``WRITE_TO_READ``), the row rule, the 64 cycles of settling, now
core cycles, and the report of a run with writes and no read are unchanged. A bench without
``+period_ns``, such as the scan shift and reset benches, gets one line and no read is judged::

    cell buffer banks: no core clock period (+period_ns), no read is judged

Two details of the arithmetic matter:

- The core edges fall on half periods (0.339 ns, 1.017 ns and so on), so the exact quotient is
  a tie at every edge. In doubles it came out just below the half at some edges and on it at
  others, and a copy of the model that rounded the real quotient failed 9 of the 12 bench
  runs in the simulator on reads 8 cycles after a write, taken as 7 (2 on ``workload``, 56 on
  ``port_major``). The model therefore takes the time in whole picoseconds and rounds half up
  in integers, which numbers the edges as the old count did on a free-running clock.
- Verilator 5.046 takes ``$realtime`` as whole nanoseconds when it stands in an arithmetic
  expression (55.935 ns gave 55,000 ps), and keeps the fraction only when it is assigned to a
  real variable. The first Verilator build of the forced case below reported a read 7 cycles
  after its write as 6. The time is now held in a real variable first.

Forced case
-----------

``tb/watch/pwe_bank_watch_tb.sv`` instantiates the model alone, with a core clock made from
``+period_ns`` and the macro clock behind a latch gate. After 80 idle cycles with the macro
clock off, it writes rows 4 and 5 (slot 2) and reads row 4 eight core cycles after the write
of row 5, then writes rows 2 and 3 (slot 1) and reads row 2 ``+distance`` cycles after the
write of row 3. The macro clock is off in between, so the macro sees one edge from each
second row's write to its read. Slot 2 comes first because Verilator stops at the first
``$error``. The rule ``bank_watch`` runs three cases in the simulator and fails unless the run
at 7 holds the watch's error and no other, the run at 8 holds no error, and the run without
``+period_ns`` says so once and holds no error::

    PASS bank_watch: read at 7 cycles failed, at 8 passed, no period said once

The exit codes were the same in both tools:

=====================================  ===========  ===========
case                                   simulator    Verilator
=====================================  ===========  ===========
``+period_ns=0.678 +distance=7``       1            1
``+period_ns=0.678 +distance=8``       0            0
``+distance=7``                        0            0
=====================================  ===========  ===========

The run at 7, with the simulator's prefix taken off its error line::

    WATCH slot 2 row 4 read 8 core cycles after its second row, macro edges 1
    pwe_bank_watch_tb.u_macro: row 2 read 7 cycles after its slot was written, least 8
    WATCH slot 1 row 2 read 7 core cycles after its second row, macro edges 1
    WATCH END distance 7, 109 core cycles, 6 macro clock edges

and in Verilator, which stops there::

    WATCH slot 2 row 4 read 8 core cycles after its second row, macro edges 1
    [71000] %Error: fakeram7_256x256.sv:100: Assertion failed in pwe_bank_watch_tb.u_macro.unnamedblk3:
      pwe_bank_watch_tb.u_macro.unnamedblk3: row 2 read 7 cycles after its slot was written, least 8

The run at 8, the same in both::

    WATCH slot 2 row 4 read 8 core cycles after its second row, macro edges 1
    WATCH slot 1 row 2 read 8 core cycles after its second row, macro edges 1
    WATCH END distance 8, 110 core cycles, 6 macro clock edges

The run without ``+period_ns``, the same in both::

    cell buffer banks: no core clock period (+period_ns), no read is judged
    WATCH slot 2 row 4 read 8 core cycles after its second row, macro edges 1
    WATCH slot 1 row 2 read 7 core cycles after its second row, macro edges 1
    WATCH END distance 7, 109 core cycles, 6 macro clock edges

In both tools the read of slot 2 at 8 cycles passed in every case, and the watch reported
nothing else. Verilator was built with ``--binary --timing --timescale 1ns/1ps`` and the
sign-off command's warning options.

The rule was seen to fail on three bad models. On release 1.3's model the run at 7 passed
and no line told of the missing period, because the macro's six edges never took its count
past 64 and it judged nothing. With the bound set to 7 in a copy of the new model the run at
7 passed, and with the bound at 9 the run at 8 failed.

Bench
-----

``make bench`` (four-state, seed 1) passed all 12 runs on the release 1.4 RTL, with no watch
line in any log. The 1.3 RTL below is that of commit 01f196b, the same as signoff-7's. The workload run's count (``make memory_access``) passed too. A copy of the
model that printed its least distance at the end of each run shows that the watch judged
every run:

=======================  ============  ===============  ===============  =================
run                      reads         least, 1.4 RTL   least, 1.3 RTL   1.3 model, 1.3
                         judged        (reads at it)    (reads at it)    RTL, edges
=======================  ============  ===============  ===============  =================
workload                 11,851        8 (7)            8 (7)            8 (216)
random_order             7,154         8 (79)           8 (79)           8 (313)
port_major               6,000         8 (134)          8 (134)          8 (317)
first_packets            14,336        88 (3)           88 (3)           12 (2)
thresholds_timers        10,210        8 (26)           8 (26)           8 (403)
other seven runs         13,979        8                8                8
=======================  ============  ===============  ===============  =================

The new time base gives the same distances on both RTL versions, as it should, since the
gate changes only the macro's edges. The old model counted every read after a closed window
as 8 edges, which is why it saw far more reads at the bound, and ``first_packets`` at 12
edges rather than 88 cycles.

Verilator (the same build options, the 12 runs with ``+verilator+seed+1``) passed all 12 runs
with the new model and no watch line. With the counting copy it reached 8 in 10 runs,
``first_packets`` at 88 and ``thresholds_timers`` at 10. The two tools draw the bench's
random traffic differently (``thresholds_timers`` wrote 11,092 rows in the simulator and
10,928 in Verilator), and in run watch-2 that run had no read under 9 cycles in Verilator
either.

The reset bench on the RTL and the scan shift bench on release 1.3's final netlist each
printed the no-period line once and no error. The scan shift trace was identical to the one
in signoff-7.

Banks' clock
------------

On the workload run, 40,350 core cycles, the banks are now clocked only when accessed. The
clock pin power is the kit views' 1.345 pJ an edge, two edges a clocked cycle, at 1.475 GHz.

==========================================  ================  ================
figure                                      release 1.3       release 1.4
==========================================  ================  ================
bank clock edges, 16 banks                  68,710            23,869
banks clocked, share of cycles              10.64%            3.70%
banks accessed, share of cycles             3.70%             3.70%
banks' clock pin power (mW)                 6.756             2.347
all 36 memories' clock pin power (mW)       13.791            9.382
all 36 memories clocked, share of cycles    9.66%             6.57%
==========================================  ================  ================

Release 1.3's figures are those of run access-1 and of signoff-7's own count, which agree.
Sign-off's activity in signoff-7 toggled the bank clock pins in 10.61% of the cycles. The
gate saves 4.41 mW of estimated bank clock pin power, as gate-0 foresaw.

Not run
-------

The sign-off command, the random two-state bench runs, the scan shift and netlist reset
benches on a release 1.4 netlist (no layout of it yet), ``make memory_toggles`` and sign-off's
power, which needs the sign-off activity of a 1.4 layout. The 1.4 clock pin power above is the
counters' estimate, not sign-off's figure.
