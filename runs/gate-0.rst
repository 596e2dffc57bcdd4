Gate-0: the bank gate's enable on the bench
===========================================

The twelve bench runs (``make bench``, four-state, seed 1) ran on three versions of the
memory wrappers. In the first, every memory's clock gate was enabled by its ``ce`` alone.
The context, free list, link and queue memories then passed every run, but each run failed
in the cell buffer bank model, whose slot watch counts the macro's own clock edges as core
cycles:

::

    ERROR: tb/macros/fakeram7_256x256.sv:72: pwe_tb.dut.g_bank[2].u_bank.u_sram.u_macro:
      row 236 read 1 cycles after its slot was written, least 8

The workload run printed BENCH PASS and exited 1 with 1,399 such errors, reads of slots with
no row written among them. The reads are correct: between a slot's write and its read the
gated bank sees only its own accesses, so the watch's count falls short of the core cycles.
The watch also skips its first 64 edges, which with a gated clock would fall after the first
cell writes rather than in reset.

The second and third versions keep a bank's clock running while ``init_done`` is low, and for
a window after each write, counted by a three-bit register in ``pwe_bank``:

=================  ================================  ===========================================
window (cycles)    workload run                      other runs
=================  ================================  ===========================================
6                  fails, 216 errors, reads 7 edges  random_order fails (304 errors),
                   after a write                     first_packets passes
7                  passes                            all twelve pass
=================  ================================  ===========================================

With a window of seven, every cycle from a write to the eighth cycle after it is an edge, so
a read less than eight core cycles after a write is seen at its true distance, and a read
eight or more cycles after it counts at least eight edges. The window of six fails on reads
that the design makes exactly eight cycles after a write. The table clear, at least 256
cycles with the clock running, takes the watch past its first 64 edges before any cell is
written, as with the free-running clock.

On the workload run the banks are clocked in 10.64% of the cycles against 3.70% of accesses
(run access-1), which costs an estimated 4.4 mW against a gate on the access alone.
