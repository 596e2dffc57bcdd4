ECO 1: how the netlist change is made
=====================================

Before the ECO stage was written we tried three ways of bringing the routed database of
release 1.0 to the function of the patched RTL, each in a scratch session on the release
database of commit f975679. These runs used the first version of the RTL patch, whose range
check set ``refused`` but did not clear ``to_engine``, so they changed two registers
(``u_csr.refused`` and ``u_csr.xrdata[0]``) where the final patch changes three. The
figures are from the stage's own timing (the router's extraction, slow corner for setup).

The whole reference netlist
---------------------------

The router's netlist update, given the synthesized netlist of the patched RTL, takes it as
the target for every register, port and memory pin::

    [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 874 go,
                    30061 change their kind, 0 their name, 0 hold the inverse.
    [INFO ECO-0023] Of 425117 cells 50265 go and 30117 come; 205 pins of cells that stay
                    change nets; 55884 nets have other pins.

The reference has no scan, so every scan flop became a plain flop again, the 16,929 hold
buffers and 874 clock gate copies of the tree went, and the scan outputs were tied low.
Synthesis also built the CRC and read data logic differently, so gates outside the change
were rewired. This is no ECO.

The changed registers' cones, copied
------------------------------------

Our own copy of the two registers' new fan-in cones into the database, reusing a layout
gate only where one of the same function has the same inputs on the same pins, added 61
cells, reused 28 and removed 58. Placed at the mean of their pins and routed, the copied
read data logic of ``xrdata[0]`` reached the context read registers of all four engine
pairs through weak gates::

    526.3 ^ g_engine[0].u_engine.ctx_rdata[64]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    656.6 ^ load_slew92401/Y (BUFx3_ASAP7_75t_R)
    899.4 ^ eco1_inst_33/Y (OA331x1_ASAP7_75t_R)
    ...
   1370.0 v u_csr.xrdata[0]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
   -354.5   slack (VIOLATED)

Setup was -562 ps after the change and -354 ps after a repair that could only touch the
new cells. The release placed that logic with timing-driven placement; a copy at the pins'
mean cannot do so.

A target netlist through the netlist update
-------------------------------------------

The target netlist is the release's routed netlist with the copied cones of the second way.
Given that, the netlist update keeps every cell that still serves and mends the change::

    [INFO ECO-0020] Of 130469 inputs of registers, blocks and output ports 1 get another
                    signal. 10 gates of the new netlist come, 1 signals are mended by a few
                    gates, 1 inputs of gates move.
    [INFO ECO-0023] Of 425117 cells 1 go and 12 come; 1 pins of cells that stay change
                    nets; 45 nets have other pins.

The range check came in as 10 gates, and ``xrdata[0]`` kept its old read data logic with
one AND gate added behind it. Setup after the change was -14.2 ps, at ``xrdata[0]``, and
one resized new cell brought it back to the release's +8.4 ps.

=========================  ===========  ===========  ===========
figure                     whole        cones        target
=========================  ===========  ===========  ===========
cells added                30,117       61           12
cells removed              50,265       58           1
setup after the change     not timed    -562 ps      -14.2 ps
setup after repair         not timed    -354 ps      +8.4 ps
=========================  ===========  ===========  ===========

The ECO stage therefore writes the target netlist first and brings the database to it with
the netlist update (``doc/eco.rst``). Its own cone copy stays as the stage's path without
that command, and misses the ECO's goals (review finding E1-3).
