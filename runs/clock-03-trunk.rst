.. ============================================================================
.. clock-03-trunk.rst : the top's clock trunk, first builds
.. ============================================================================

===================================
Clock 03: Clock Trunk of the Top
===================================

1 Design
========

The top's ``clk`` tree from the pin to the eight tile pins is built by the
clock tree stage's script as a mirrored binary tree (Specification, Section
13.1), in place of the tree builder's tree of Release 1.2. The spine's own
registers hang on a spine tap beside each tile's tap, behind trees that the
builder grows and a delay line that brings each tap's registers to the
tile's. The trunk reaches every tile pin through the same cells and lengths.
From build b13 on, the tile taps stand halfway up the spine, 15 um below
the pins, and the trunk's nets keep four times the least spacing.

2 Runs
======

Builds b1 to b7 restarted from the placement of Release 1.2's top, and
builds b8 to b17 from the placement of build dev, on the Release 1.2 tile,
and ran the clock tree, global route, route and final stages on 7 or 14
threads. Build dev ran ``make final LEVEL=sgx_top THREADS=14`` from the
floorplan at the flow of commit 12181f4, and build b13 is the layout that
``make final`` gives at commit fed5c71 (the same census and slacks on 7
and 14 threads). Builds bt and b18 ran the whole top flow on the tile
without the valid-input budget (Section 3). Pins are the
late rising arrivals at the tile clock pins without derates, from the
census on the flow's extraction and from ``make trunk-arrivals`` on the
parasitics of sign-off's slack check. Latency is the census's mean at the
top's own flops at SS, and cells are the top's hold delay cells. Times are
in ps. Each build changed the one above it unless the change says
otherwise.

=====  ==============================================  ===========  ===========  =======  =====
Build  Change                                          Pins, flow   Pins, sign-  Latency  Cells
                                                       SS (spread)  off SS
=====  ==============================================  ===========  ===========  =======  =====
b1     trunk of 134 um stages in the bottom rows,      187.1-196.2  -            338.2    1,478
       spine sinks on the tile tap's net               (9.1)
b2     b1, router holds trunk nets on M6 and M7,       189.7-196.6  -            339.0    1,481
       lengths matched per level                       (6.9)
b3     b2, spine taps, dummy taps on tiles 0 and 7,    190.8-195.3  203.6-213.9  339.2    1,453
       repeaters in a row of their own                 (4.5)        (10.3)
b4     b3, levels at y = 30 and 1 um, spine taps fed   238.4-242.3  -            -        1,413
       from the eighth points                          (3.9)
b5     b4 with levels at y = 1 and 16 um               205.5-208.2  216.4-221.9  344.3    1,437
                                                       (2.7)        (5.5)
b7     b5 with levels at y = 40 and 24 um              245.5-255.3  -            -        1,262
                                                       (9.8)
dev    b5, sinks grouped by unit, tiles outside the    206.0-212.8  220.2-226.2  348.3    1,244
       spine's span take none, stop beyond 8 ps        (6.8)        (6.0)
=====  ==============================================  ===========  ===========  =======  =====

The builds after dev changed the wires of the trunk, and are given in the
following table. Pins at sign-off give the spread at SS and at FF, and
slacks are those of sign-off's slack check, worst over the corners.

=====  =========================================  ==================  ==============  =====  ======  =====
Build  Change from dev                            Pins, flow SS       Pins, sign-off  Setup  Hold    Cells
                                                  (spread)            SS, FF
=====  =========================================  ==================  ==============  =====  ======  =====
b8     double width and spacing                   213.4-225.9 (12.5)  20.8, 18.5      +23.3  +10.61  1,198
b9     double width, three times the spacing      209.0-226.9 (17.9)  18.5, 18.0      -6.1   +10.68  1,113
b10    four times the spacing                     203.6-208.3 (4.7)   5.4, 5.0        +41.4  +10.36  1,306
b11    six times the spacing                      201.8-210.3 (8.5)   9.9, 10.2       +37.2  +10.38  1,296
b12    taps at y = 31 um, double spacing          200.9-202.8 (1.9)   5.2, 4.1        +40.9  +10.77  1,256
b13    taps at y = 31 um, four times the spacing  197.5-199.2 (1.7)   4.2, 3.3        +32.9  +10.48  1,182
b14    b13, no grown strip cells, no trim         197.5-199.2 (1.7)   4.2, 3.3        +33.0  +9.39   2,017
b16    b13, root's level at y = 8 um              205.5-209.8 (4.3)   5.9, 5.3        +33.1  +10.12  1,234
bt     b13's whole flow, tile without budget      198.9-200.2 (1.3)   3.7, 2.5        +35.0  +10.27  1,182
=====  =========================================  ==================  ==============  =====  ======  =====

Wider wires made the trunk worse (b8, b9): the kit's M6 and M7 allow no
width between 0.032 and 0.16 um, sign-off's extraction gave the double-width
nets the same resistance and more coupling, and in b9 the act pipe's paths
lost their tracks beside the trunk (``u_act_pipe.west_data[75]`` to
``act_out_data[75]``, -6.1 ps). Four times the spacing (b10) leaves two free
tracks each side and read 5.4 ps; six times (b11) made the router detour.

Per-cell arrivals on sign-off's parasitics at SS (``make trunk-cells``) showed
where the spread came from: in dev the wire from an eighth point to its two
taps took 22.3 to 28.0 ps, in b11 21.6 to 32.8 ps, against 0.9 to 2.4 ps of
spread at every other level. Those branches ran at y = 44.9 um, along the
spine's top edge beneath the tile pins, among the PE ports' wires and the
taps' own cells, and detoured there (dev's ``clk_trunk_ww`` dropped to
y = 36.4 um and back on its east branch). With the taps at y = 31 um (b12,
b13) the branches run at a height of their own and each tap reaches its pin
by one straight wire up the spine; the eighth points' wires then took 14.0
to 15.7 ps. What is left at sign-off is the root's west half, 2 to 3 ps
slower than its east half: the repeater ``clkbuf_trunk_w_r1`` drives 15.1 fF
of ground capacitance against 10.6 fF on ``clkbuf_trunk_e_r1`` over the same
length at y = 0.98 um, with short neighbouring wires on the west side and
two long ones on the east. The flow's extraction reads that half within
1 ps. Raising the root's level to y = 8 um (b16) made the east half the
faster one and the spread 5.9 ps.

Build bt took b13's flow, from the floorplan, on the tile rebuilt without
the valid-input budget (other views and another top placement). Its pins at
sign-off lay 0.6 to 3.3 ps later than b13's at SS (tile 4: 209.6 to
212.9 ps; mean 210.9 to 212.4 ps), and 1.3 ps apart or less on the flow's
extraction. The 2 ps asked is met on the flow's extraction and missed by
1.3 ps on sign-off's, where the neighbouring wires of the new placement
change the coupling.

The first trunk put the spine's sinks on each tile tap's net so that the
builder, which counts a block's insertion delay at its pin, balanced them
against the tile. It did, but it also put one or two of its own buffers
ahead of each tile pin, so the pins spread by 26 ps on placement wires. The
tile taps now drive their pins alone, and the delay line does the balance.
Trials on placement wires chose the cells: BUFx12f stages reached the pins
in 256 to 259 ps, BUFx16f or BUFx24 stages in 262 to 267 ps and inverter
stages in 259 to 263 ps, and more repeaters made the trunk slower.

Sign-off's extraction keeps the coupling to neighbouring wires and reads the
pins 11 to 16 ps later than the flow's. In b3 it read the inner tiles 2 to
5 some 7 ps after the outer ones, where the inner branches of the quarter
points ran beside the repeaters' wires in the bottom rows. Separate heights
for the levels (b5) took that to 5.5 ps, of which 3.4 ps was the root's west
branch against its east one. Levels higher in the spine (b4, b7) slowed the
trunk by 35 to 45 ps. The routing of one build against the next moves a pin
by 2 to 3 ps: b5 and dev differ in the sinks' grouping alone, which does not
touch the trunk, and read 5.5 and 6.0 ps at sign-off.

3 Compensations
===============

Build b6 took b5 with neither grown strip cells nor the tile's hold budget
on its 16 PE return valid inputs (a tile rebuilt without it) from the same
placement. Sign-off's slack check read hold at +30.05 ps at SS and +8.54 ps
at FF, and setup at +40.7 ps, so the top meets +5 ps at FF without either
step. But the top's repair then took 3,968 delay cells against 1,437, of
which 2,404 were single HB1xp67 cells on PE return inputs (``pe_ret_*``)
of all eight tiles, and the rebuilt tile's flow read setup at +59.9 ps
against +83.8 ps with the budget.

Build b18 asked the same of the balanced trunk: bt's placement, on the tile
without the budget, routed without grown strip cells. Sign-off's slack
check read hold at +8.7 ps at FF (``pe_ret_coord[216]`` into tile 0, and
other PE return ports), +29.9 ps at SS and setup +41.6 ps, with the pins as
in bt (3.7 ps apart at SS). The top's repair took 2,388 delay cells against
1,182 in b13, of which 1,133 were single HB1xp67 cells on ``pe_ret_*``
inputs, each with 62 to 82 ps of hold at SS; the stream inputs took 1,085
(981 in b13), the PE ready inputs 74 (none), the scan links 41 (168) and
the rest 55 (33), by the census at SS. Build b14 took b13 (the tile with its budget) without grown strip
cells: 2,017 cells, hold +9.39 ps. With the pins reached together, the PE
return inputs still need delay at FF, so the strip cell growth and the
tile's budget stay, for the PE return inputs alone: they hold the top's
delay cells at 1,182 and the tile's setup at +89.1 ps.

The trim of the repair's cells after routing made no cell smaller in any
build of this record (b1 to b13 and dev) and is removed from b14 on.

Build b17 took b13 without the hold pads at SS (47 in b13): sign-off's
slack check read hold at +27.8 ps at SS, on the scan links between flops of
the activation stage on one clock leaf (``u_act_pipe.act_out_data[125]``
to ``act_out_data[117]``), against +30.0 ps with them, and +10.0 ps at FF,
with 1,135 delay cells. The trunk does not reach those links, so the pads
stay, for them.

4 Figures
=========

The figures of build dev and of Release 1.3 (the layout of build b13, in
``make signoff`` at 4705a37, runs tile-31-signoff and top-23-signoff, with
its flat timing, trunk arrivals and level figures) against Release 1.2
(release runs tile-30-release and top-22-release) are given in the
following table. Build dev's sign-off figures come from sign-off's slack
check alone, on the Release 1.2 tile, which Release 1.3 keeps.

=============================================  ===========  =========  ===========
Figure                                         Release 1.2  Build dev  Release 1.3
=============================================  ===========  =========  ===========
Tile pins at SS, sign-off parasitics (spread)  20 to 30     6.0        4.2
Tile pins at FF, sign-off parasitics (spread)  -            6.0        3.3
Top mean latency at SS (level figures)         390.0        348.3      341.2
Top skew at SS (level figures)                 30.4         26.5       25.1
Top setup at sign-off                          +30.3        +41.7      +32.9
Top hold at sign-off, SS                       +30.1        -          +30.0
Top hold at sign-off, FF                       +10.2        +10.05     +10.5
Flat setup at SS                               +40.57       -          +34.61
Flat hold at FF                                +8.62        -          +8.17
Top hold delay cells                           1,194        1,244      1,182
Strip cells grown                              3,564        4,093      3,634
Top power at the virus (mW)                    149.93       -          149.94
Top clock power (mW)                           2.26         -          2.37
Top drop, worst of five maps, VDD, VSS (%)     0.843,       -          0.843,
                                               0.824                   0.824
=============================================  ===========  =========  ===========

Build dev's latency and skew are the census's on the flow's extraction.
The worst points of the top's drop maps are tile feed nodes at every map,
as in Release 1.2, and no trunk cell is a rail's worst point.

5 Not Checked
=============

Sign-off's slack check ran on b3 (at the dev flow of that time), b5, b6,
dev and b8 to b20; the full sign-off, flat timing, drop and power ran only
on Release 1.3's layout. Two builds after the release's sign-off looked at
its misses. Build b19 took b13 with BUFx6f delay lines in place of
BUFx12f: 1,075 delay cells, sign-off setup +32.0 ps and hold +10.27 ps, but
the pins 5.6 ps apart at SS and FF, since the east taps' new neighbours
moved tiles 4 to 7 by 2 to 3 ps. Sign-off's power check alone on it gave
the top's own clock power as 2.317 mW against 2.372 mW; its other figures
came without the tile's power and the release run's activity and are not
compared. Build b20 took b13 with the strip cell growth keeping 40 ps of
setup at the top, in place of 30 ps, towards flat setup: it gave the same
layout as b13, since no growth step had ended between 30 and 40 ps, and
the path that sets flat setup (``pe_dst_ready[46]``) keeps +43.1 ps at the
top's sign-off. The taps' means are not measured again after routing. The
pins' robustness to other tile views was tested once (bt), with the tile
without the valid-input budget, and missed 2 ps by 1.3 ps on sign-off's
parasitics.
