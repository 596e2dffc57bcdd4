Access-1: memory access rates on the workload run
=================================================

``make memory_access`` ran the bench's workload run (``+test=workload``, simulator seed 1,
four-state) on the RTL of commit 31919b9 with counters bound into the four memory wrappers
(``scripts/memory_access.sv``), and ``scripts/memory_access.py`` read the log. The run lasts
40,350 core cycles, the bench's own count, reset and table clear included, as sign-off's
power analysis takes it. Each memory is counted in the cycles where its ``ce`` was high with
the test enable low (access), where ``ce`` and ``we`` were (write), and at the rising edges
of the macro's gated clock pin.

==============  =====  ========  ======  ========  =========  ========  =========
class           count  accesses  writes  clocked   access %   clock %   clock mW
==============  =====  ========  ======  ========  =========  ========  =========
context static  8      21,032    2,176   21,032    6.52       6.52      2.068
context state   8      26,968    8,112   26,968    8.35       8.35      2.652
bank            16     23,869    12,018  68,710    3.70       10.64     6.756
free list       1      9,986     6,009   9,986     24.75      24.75     0.982
link            1      10,482    5,241   10,482    25.98      25.98     1.031
queue           2      3,072     1,536   3,072     3.81       3.81      0.302
all             36     95,409    35,092  140,250   6.57       9.66      13.791
==============  =====  ========  ======  ========  =========  ========  =========

::

    PASS memory_access: 36 memories, 40350 cycles, access rate 6.57 %, clock rate 9.66 %,
      macro clock power 13.791 mW gated against 142.839 mW ungated

The clock power is the kit views' 1.345 pJ on each edge, two edges a clocked cycle, at
1.475 GHz: 3.968 mW for a memory clocked in every cycle. Within a class the memories differ
by under 0.1 point. A bank is clocked about three times as often as it is accessed, for the
seven cycles after each write and through the table clear. Each memory saw two or three
cycles with an unknown enable at the start of the run, while the reset passed its
synchronizer, and none after.

The script was seen to fail on a log with one memory's line removed (35 memories, 15
banks), on a log without the bench's pass line, on a changed count, and on a run in which
one queue enable was forced unknown for 20 ns after reset (30 late unknown cycles).

The same counters on the RTL of release 1.2 (commit c7aba9d) gave the same access and write
counts, with every memory clocked in all 40,350 cycles. The random two-state starts and the
other bench runs were not counted.
