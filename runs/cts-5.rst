Cts-5 to cts-8: tree builder settings for release 1.2
=====================================================

Each trial built the clock tree on the placement of run area-0 and timed it on placement
estimates before any repair, at SS for setup and FF for hold. Power is the router's
estimate at SS with a fixed input activity, so only its differences mean something.

=====  ==========================  =======  =====  ==========  =========  =========  ========
run    tree                        buffers  gates  latency ps  cells um2  setup ps   clock mW
=====  ==========================  =======  =====  ==========  =========  =========  ========
cts-5  release 1.1, gate copies    2,604    1,026  417 to 437  834        -112.0     23.9
cts-6  no gate copies              3,187    178    402 to 421  714        -268.5     22.4
cts-7  x4 to x12 buffers           3,813    661    430 to 448  756        not timed  not read
cts-8  sink clusters of 30, 40 um  2,983    1,057  416 to 431  902        -269.4     24.5
=====  ==========================  =======  =====  ==========  =========  =========  ========

Without copies the gates stand 193 ps ahead of their last registers (177 ps with them) and
the tree draws 6% less by the estimate, but the enable paths lose over 150 ps. Smaller
buffers made the tree deeper (15 to 20 cells) and larger clusters made more buffers. The
tree is 12 to 15 levels deep, with two to four branches a level near its root. We keep release 1.1's settings for the first 1.2
layout. Run cts-7 stopped at a report command of the trial script before its timing and power
were read.
