Area-1: global placement keeps none of its repairs
==================================================

Timing-driven global placement buffers and sizes while the cells spread, and by default it
keeps those changes. On 1.1 and on run area-0 all setup rebuffering came from placement. In
this trial global placement ran with ``-keep_resize_below_overflow 0``, so it weights nets
by timing but hands the repairs to repair_design and the setup repair after it.

=================================  ==========  ==========
figure                             area-0      area-1
=================================  ==========  ==========
setup rebuffering (cells)          22,335      8,140
electrical repair (cells)          1,215       7,700
both (um2)                         1,775       1,426
hold buffers                       24,872      26,537
``scan_en`` buffer tree (cells)    2,520       1,212
standard cells                     144,995     140,734
cell area (um2)                    22,654      22,462
SLVT share                         19.3%       11.9%
setup at SS, flow (ps)             25.7        3.5
hold at FF, flow (ps)              10.1        10.3
=================================  ==========  ==========

Placement's setup repair ended at -55.5 ps against -67.9 ps, but the clock tree stage ended
at -40.3 ps against -11.8 ps, on a clock gate enable of the packet builder's skid buffer. The
ECO stage then closed to +3.5 ps, under its 8 ps aim. The power estimate of the router with
the same input activity on both (not the workload) fell from 407 to 364 mW, most of it in
the combinational and sequential groups, which follows the lower SLVT share and the smaller
cells.

We take the change for 1.2. The setup that it gives away has to come back from the order of
the chains, which frees the tree stage's repair from most hold work, and from the repairs
after the tree.
