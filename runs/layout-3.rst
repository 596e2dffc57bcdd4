Layout-3: spare flops on a gated net past the clock-path limit
===============================================================

The first layout of the RTL with ECO 2's fix (commit ce49fef, the flow as release 1.4) ended
in the final stage's error: after its repair, 24 clock pins were over the 60 ps clock-path
limit at SS::

    After the ECO: setup 11.801086 hold 8.445831298828125 slew 24 capacitance 0
    Error: eco.tcl, 185 slew or capacitance limits still broken after the ECO

The worst were two spare flops, 65.3 and 62.8 ps, with the 21 registers of one copy of
``u_rxbar.g_pair[7]``'s gate at 60.2 to 60.8 ps. The tree stage had hung ``spare_43_flop`` and
``spare_44_flop``, 79 um from their nearest register, on that gate's net. The gate, an
ICGx5, drives its registers with no buffer below it and has no larger size, so the final
stage's clock resize could not mend it, and the slew was already there after routing.

The tree stage now looks past the nearest register's net for a spare flop whose net reads
over 50 ps on placement estimates, trying the nets of its eight nearest registers and keeping
the one that reads least. Placement estimates read clock nets well above their routed slew
(89.9 ps estimated where 33.9 ps was routed), so the choice ranks nets more than it measures
them.

==========  =======  ================================  =====  ====  =========================
run         commit   change                            setup  hold  final stage
==========  =======  ================================  =====  ====  =========================
layout-3    ce49fef  release 1.4's flow                +11.8  +8.4  24 clock pins over 60 ps
layout-4    ce49fef  spare flop clock choice           +25.1  +7.0  clean
layout-5    0c66f7d  release 1.6's RTL, same flow      +23.8  +7.1  clean
==========  =======  ================================  =====  ====  =========================

Setup and hold are the flow's own figures after the final stage, in ps. On layout-4 the two
flops moved to a tree buffer's leaf net and read 33.9 and 37.4 ps once routed. Layout-5 is the
layout that runs release-1.6 and release-1.6-2 rebuilt byte for byte. The change moved no
other check; it was not judged on its own by sign-off, whose first run on it is release-1.6.
