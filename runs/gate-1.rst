Gate-1 to gate-7: the memory clock gates in the clock tree
==========================================================

Each run took the synthesized netlist of commit 31919b9 (93,176 cells, 30,109 registers)
through the layout with a different way of placing the 36 memory clock gates and hanging
them on the tree. Runs gate-1 and gate-4 went through routing and the ECO stage, and their
figures are the final ones, with the clock report's insertion delay at SS (release 1.2:
364 to 401 ps). The others stopped after the tree stage's repairs and were timed on
placement estimates; their latency is the tree builder's figure (release 1.2: 394 to 415
ps). Setup is the flow's at SS, hold its own at FF, and hold buffers are those of the tree
stage, with the final count where the run was routed.

======  ==========================================  ==========  ============  ======  =====  =========
run     gates                                       latency ps  hold bufs     setup   hold   cells um2
======  ==========================================  ==========  ============  ======  =====  =========
gate-1  placed by their enable logic, built as      426 to 463  727 (2,643)   +25.5   +7.4   20,784
        sinks, context gates two levels up
gate-2  off the tree while it is built, each hung   not read    7,872 and     -7.4    +0.7   20,955
        on the nearest ungated leaf (A) or one                  10,527        -86.1   -0.8   21,153
        level above it (B)
gate-3  beside their memories through placement,    451 to 471  782, D2       -3.7    +5.8   20,360
        built as sinks, context gates two levels                1,673
        up (C2) or one (D2)
gate-4  as C2, routed                               426 to 458  782 (3,588)   +15.0   +7.7   20,604
gate-5  memories off their gates while the tree     400 to 415  2,897 and     +6.4    +5.8   20,530
        is built, ICGx4 RVT gates, moved 2/1 (I)                3,180
        and 2/0 levels (J)
gate-6  as gate-5, moved 3/2 (K) and 2/2 (L)        400 to 415  2,161 and     -1.6    +6.6   20,391
                                                                2,755
gate-7  as gate-5 with ICGx5 SLVT gates, moved 2/1  400 to 415  2,339 and     +1.2    +6.7   20,437
        (M) and 3/2 (N)                                         1,160
======  ==========================================  ==========  ============  ======  =====  =========

In gate-1 the gates stood where their enable logic put them, and the tree builder drove
each gated net with a buffer. The two context gates of engine 0, moved two levels up to a
net 94 and 109 um away, read 63.7 and 62.6 ps of clock slew at SS against the limit of 60
(``make clock_report`` failed), and the registers' insertion delay came out 35 ps later than
release 1.2's.

In gate-2 the tree was built without the gates, which were then hung on a leaf near them.
A first try of the script took the nearest leaf of any kind, also one behind a netlist
clock gate, which would have gated a memory's clock twice; its bank 12 gate, placed by its
enable logic, drove 71 fF with 1.1 ns of slew, and the tree stage inserted 14,637 hold
buffers. The script was mended to take only leaves of the ungated tree, with the gates
beside their memories, for the runs in the table. Around the banks every register is
behind a gate of its own, so the nearest ungated leaf stood up to 180 um from a bank's gate,
and the memories' clocks arrived up to 681 ps (A) and 787 ps (B) at SS.

Gate-3 holds each gate beside its memory's clock pin through global placement, and its
enable logic comes to it. The tree builder still puts a BUFx16f after each gate and
balances the tree against those branches, so the registers' insertion delay is 55 ps
later than release 1.2's, but the memories lead their registers (context memories by 32 to
72 ps, the others within 11 ps), and hold repair is the lightest of all runs. Two levels
for the context gates took half the hold buffers of one.

Gate-5 to gate-7 built the tree with each memory taken off its gate, so that the gate is
balanced like a register, then moved the gates up by levels. The tree kept release 1.2's
depth. But the gate drives the memory pin itself: an ICGx4 RVT took 133 ps at SS into 25 fF
(bank 15 in K), and an ICGx5 SLVT 41.8 ps, more than the 20 to 35 ps of a tree level. The
memories came later than their registers, and the tree stage inserted two to four times
the hold buffers of gate-3. A gate moved up hangs without a buffer on a net that was built
without it: with the scripts of run M, 12 of the 36 gate clock pins read 71 to 94 ps of
slew on placement estimates, 50 to 114 um from their drivers.

We take gate-3's method with two levels for the context gates, routed as gate-4. The tree
stage now times each moved gate's clock pin right after the move and stops above the
tree's 55 ps aim (engine 0's state memory gate reads 54.9 ps on gate-4's placement). On that placement
with the context gates moved four levels, the check stopped the stage at 84.9 ps. The
deeper tree stands as a weakness of release 1.3.
