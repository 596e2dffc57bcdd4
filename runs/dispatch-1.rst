Dispatch-1: three beats a cell on the dispatch bus
==================================================

With each cell's VC drawn at random the block carried fewer than one cell every 4 cycles,
although each engine can take one about every 8 cycles. The dispatch bus moved one beat a
cycle and a cell's four beats on four consecutive cycles, so it carried at most one cell every
4 cycles, exactly the input's peak rate. In a cycle where the bus was free and every waiting
cell's engine had ``room`` low, no cell launched and that cycle was lost to the bus for good.
The pool then stayed near full (7 of 8 entries in use for two thirds of the cycles below) and
``cell_ready`` fell after each few such losses. Cells in turn over the engines, as the
workload run sent them until now, never wait for an engine, so the figure read 4.000.

Of beat 0 on the bus the engine took only the PTI and CLP bits, and the VC, which was
already a side band. The bus now carries beats 1 to 3 alone, with the VC and the four
header bits (``disp_header``) beside them on every beat, so it moves one cell every 3 cycles.
The engine's first beat now lowers its ``room`` and captures the VC and header, and the pool
keeps only those 15 bits of beat 0 instead of 49. The launch made with a cell's last beat
still sees its engine's ``room`` low, with no cycle to spare (section "Intake" of the plan).

Runs
----

The simulator ran the bench's ``workload`` run on commit ce49fef and on the mended RTL, both
with the new workload: 8,000 cells over 64 VCs on all eight engines, then 4,000 over the VCs
of four engines, each cell's VC drawn at random. ``+seed=N`` draws another mix and order,
``+cells=N`` scales both phases. The counts of launches and pool use come from the bind
module ``runs/dispatch-1-probes.sv``, added to the bench's file list after
``tb/pwe_probes.sv``.

======================================  ==========================  ==========================
case                                    ce49fef                     mended
======================================  ==========================  ==========================
eight engines, 8,000 cells, seeds 1-6   4.0002 to 4.0025 (seed 2    4.0000, no cycle held
                                        4.0000), 0 to 20 cycles
                                        held
four engines, 4,000 cells, seeds 1-6    4.0394 to 4.0686, 158 to    4.0000, no cycle held
                                        275 cycles held
eight engines, 25,000 cells, seeds 1-4  4.0008 to 4.0018, 19 to 44  4.0000, no cycle held
                                        cycles held
four engines, 15,004 cells, seed 1      60,866 cycles, 4.0566, 850  60,016 cycles, 4.0000, no
(``+cells=30000``)                      cycles held                 cycle held
``random_order``, 96 VCs                4.0033                      4.0000
``random_order``, one engine            8.728                       8.320
``misframe``, late packet out after     24 to 40 cells              13 to 17 cells
======================================  ==========================  ==========================

A cycle held is one with a beat offered and ``cell_ready`` low. At seed 1, 8,000 cells::

    ce49fef
    FIGURE cycles_per_cell 4.0025
    workload: 8010 cells in 32060 core cycles, 20 cycles with a beat held by cell_ready
    FIGURE four_engine_cycles_per_cell 4.0559
    four engines 6 2 7 5: 4004 cells in 16240 core cycles, 224 cycles with a beat held by cell_ready
    BENCH FAIL: 2 errors

    mended
    FIGURE cycles_per_cell 4.0000
    workload: 8010 cells in 32040 core cycles, 0 cycles with a beat held by cell_ready
    FIGURE four_engine_cycles_per_cell 4.0000
    four engines 6 2 7 5: 4004 cells in 16016 core cycles, 0 cycles with a beat held by cell_ready
    BENCH PASS

Seed 2 at 8,000 cells lost no cycle at eight engines on ce49fef either. That phase loses
only 19 to 44 cycles in 100,000, and the four-engine phase is the one that fails on every
seed tried.

Pool and launches at seed 1, over the cycles in which the bench offered cells:

=============  ========  =============================  ==========================================
RTL, phase     launches  bus free, cells waiting, no    cycles with 0 to 8 pool entries in use
                         engine with room
=============  ========  =============================  ==========================================
ce49fef, 8     8,004     42                             2, 52, 26, 6, 1525, 1120, 8289, 21029, 8
ce49fef, 4     3,998     246                            2, 26, 29, 35, 22, 401, 4245, 11364, 113
mended, 8      8,007     3,824                          2, 22393, 9196, 423, 23, 0, 0, 0, 0
mended, 4      4,000     3,511                          2, 4719, 8075, 2621, 522, 64, 10, 0, 0
=============  ========  =============================  ==========================================

The mended bus still waits for an engine in many cycles, but its spare quarter makes them
up. With four engines the pool reached 6 entries for 10 cycles. ``cell_ready`` falls when 7
entries hold cells as a cell's last beat comes.

Other per-cell resources
------------------------

Each resource of the plan's section "Throughput" was counted over the same cycles on the
mended RTL, seed 1. None runs near its capacity, and their waits (row requests without a
grant) never reached the pool.

==================================  ===============  ===============  ===================
resource                            eight engines    four engines     capacity
==================================  ===============  ===============  ===================
rows granted on the write buses     0.500 a cycle    0.499 a cycle    2 a cycle
builder row reads                   0.464            0.492            1
FIFO macro (slot pops and pushes)   0.486            0.499            1
link macro (link writes and chain   0.424            0.429            1
reads)
packet bus beats                    0.397            0.425            1
busiest engine                      one cell in      one cell in      one in 8.3
                                    30.7 cycles      15.6 cycles
dispatch bus                        one cell in 4    one cell in 4    one in 3
==================================  ===============  ===============  ===================

Checks
------

The assertions that depend on the beat numbering now watch beat 1: ``first_beat_with_room``
and ``payload_in_cell`` in the engine's receive register, ``cell_for_this_engine`` in the
engine and the intake's check that a first beat goes to an engine with room. Each was seen
to fail on a bad copy of the RTL in the simulator:

- ``room`` registered from ``full`` instead of ``full_next``, one cycle late: the launch made
  with a last beat picks the same engine again, and ``first_beat_with_room`` (30 times),
  ``payload_in_cell`` (74) and the intake's check (30) fail.
- Bit 0 of the VC inverted on the dispatch side band: ``cell_for_this_engine`` fails 12,014
  times. The bench itself passed on this copy, since an engine uses only the bits above its
  own engine index.

- ``send_beat`` held at 3 after a cell instead of wrapping to 0: the new probe
  ``idle_beat_zero`` fails 22,637 times while the bench passes. The probe closes control
  mutant 101 below.

Sign-off function checks
------------------------

``signoff run signoff/pwe.toml --only lock,design,bench,coverage,mutants`` on the mended RTL
and bench, in a worktree outside the project's checkout, where the lock check is not
applicable::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 617 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 4 (all): rtl/pwe_wxbar.sv:45: '~read_waited' inverted, in the logic of u_wxbar.urgent
            note: survivor 101 (control): rtl/pwe.sv:201: u_intake.disp_valid stuck at 1 in 'disp_valid & disp_engine[engine]', in the logic of g_engine[2].u_engine.u_rx.disp_valid
    figures: bench_cycles_per_cell=4 ... bench_four_engine_cycles_per_cell=4 ... rtl_simulation_s=12.395
      lines_percent=99.505 branches_percent=99.344 mutants_percent=96.667 control_mutants_percent=95

The twelve runs took 12.4 s of simulation in Verilator (11.6 s before, on ce49fef's bench).
Survivor 4 is argued in the testbench notes (section "Surviving mutants") as before.
Survivor 101 is new: with beat 0 gone from the bus, an idle bus shows ``disp_beat`` 0, which
no engine takes, so a receive register that sees ``disp_valid`` always high takes nothing
more. It is argued in the same section with the probe ``idle_beat_zero``. Seeds 1 to 4 were
not drawn on the mended RTL.

``make bench`` passed 12 of 12, ``make bench-random`` 6 of 6 and ``make memory_access``
passed on the longer workload run (64,704 cycles). The layout, power, timing and the
equivalence checks were not rerun. In the RTL each pool entry's tag loses 34 bits and the
dispatch bus its beat 0 select, and the power check's workload activity now comes from the
random order in two phases.
