Power-split-1: release 1.6's layout on release 1.4's workload
============================================================

Run release-1.6 read 137.9 mW at TT against the power goal of 137.2 mW, which release 1.4's
layout met at 132.6 mW. Release 1.6 changed both the design and the workload run that
sign-off takes its activity from, so the miss could not be laid to either. This run powers
release 1.6's layout on release 1.4's workload run.

The probe used a design file and a sign-off configuration of its own in ``build/probe``,
which were not committed:

- ``design.json``: ECO 3's design file (``build/pwe/eco/design.json``, the patched RTL) with
  its ``bench`` and ``model`` entries taken from the committed ``design.json``, so that the
  workload run is the locked testbench's, release 1.4's.
- ``pwe_probe.toml``: the locked limits and the common settings, with ``synth``, ``def``
  and ``gds`` of ECO 3's build, and no goals.

``signoff run build/probe/pwe_probe.toml --only power -j 4`` ran on the build of e03fa8c,
whose ECO layout is release 1.6's (final DEF md5 6974aafa...), in 11 minutes. Release 1.4's
figures come from run release-1.6-3 on the same workload::

    PASS  power        4 of 4 items passed, 676 s
    figures: power_mw=132.46

=================  ======================  ======================  ======================
mW at TT           release 1.4's layout,   release 1.6's layout,   release 1.6's layout,
                   release 1.4's workload  release 1.4's workload  release 1.6's workload
=================  ======================  ======================  ======================
clock              13.71                   14.25                   14.70
sequential         12.91                   12.54                   13.76
combinational      10.70                   10.40                   12.53
memories           95.29                   95.28                   96.90
total              132.61                  132.46                  137.90
=================  ======================  ======================  ======================

On the same workload release 1.6's layout draws 0.15 mW less than release 1.4's: its
clock network 0.54 mW more, its registers and logic 0.67 mW less. The split of the clock
figure among the tree's parts was not read. The whole rise to 137.9 mW comes with the new
workload run, whose random VCs and four-engine phase keep the engines and memories busier
(memories clocked in 7.65% of the cycles against 6.6%; the run is 43.9 us long against
27.4 us).

The goal stays at 137.2 mW and the miss stays listed. The run measures power on the kit's
typical memory views, so each figure here is an estimate. Glitch power is left out, as in
every sign-off power run.
