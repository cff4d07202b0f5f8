.. ============================================================================
.. clock-02-trees-and-hold.rst : clock trees and hold repair of both levels
.. ============================================================================

=============================================
Clock 02: Clock Trees and Hold Repair, Fixes
=============================================

1 Runs
======

The runs followed the diagnosis of record Clock 01 and were judged at the
clock tree and after routing. Each ran the changed stages from a copy of the
stage before them, on 8 threads for the top and 4 or 8 for the tile, except
the two candidates, which ran ``make final views LEVEL=sgx_tile`` and ``make
final LEVEL=sgx_top`` on 14 threads as a release does. Latency is the mean
nominal rise arrival at the level's own flops at SS, from ``make census``.
Hold cells are the cells named ``hold*``, and slacks are the flow's after
extraction, setup at SS and hold at the worse corner, in ps.

2 Tile
======

The tile's runs are given in the following table. Each changed the run
above it unless the change says otherwise.

=====  ===============================================  =======  ====  ======  =====  =====
Run    Change                                           Latency  Skew  Setup   Hold   Cells
=====  ===============================================  =======  ====  ======  =====  =====
base   tile-16 layout                                   207.4    30.8  +57.6   +8.4   2,865
cD     gates copied by the builder, sized, SLVT tree    158.3    25.1  +101.4  +9.2   2,771
cH     gates sized only, SLVT tree                      164.0    18.4  +85.7   +8.2   2,274
s60    own copies of gates over 60 um, sized, SLVT      156.7    21.1  +93.1   +7.7   2,322
s60L   s60 with LVT gates                               170.9    19.4  +80.8   +8.0   2,504
s60LL  s60 all LVT                                      187.7    23.8  +78.0   +5.6   2,597
k20    s60 with a skew bound of 20 ps (commit b93998c)  174.3    15.5  +92.4   +9.8   2,302
B      k20, hold only on extracted wires, margin 12     174.3    15.5  +91.1   +11.8  2,230
C      B with margin 6                                  174.3    15.5  +91.0   +7.7   1,783
D      C with a skew bound of 30 ps                     156.5    22.5  +95.2   +8.5   1,801
E6     D, only ends that miss the margin padded         156.5    22.5  +72.1   +6.1   1,220
E12    E6 with margin 12                                156.5    22.5  +50.3   +12.0  1,754
G      E12 with a skew bound of 20 ps                   174.3    15.5  +32.2   +10.8  1,604
H      G keeping 60 ps of setup in the repair           174.3    15.5  +65.3   +10.5  1,605
I      H with margin 10                                 174.3    15.5  +65.2   +8.8   1,394
cand1  H with margin 11, make, 14 threads               173.9    15.9  +65.2   +10.3  1,491
cand2  cand1 with a skew bound of 30 ps                 156.5    22.5  +71.6   +11.1  1,612
cand3  cand2 with margin 10                             156.5    22.5  +71.2   +10.1  1,476
=====  ===============================================  =======  ====  ======  =====  =====

Runs B to I reused the clock tree of k20 or of D, and their latency and
skew are that tree's.

The tree's depth came from clock gates that clock flops across most of the
tile: each needed a buffer level behind it, and the tree then delayed every
other gate by a level to match. Copying each gate whose flops span more than
60 um, sizing the gates and building the tree of SLVT buffers took the
insertion from 207 to 157 ps. A skew bound of 30 ps saves a branch level
over 20 ps (17 ps), and with hold repaired on extracted wires it costs no
hold cells.

Hold repaired on extracted wires alone (B) removed the cells that placement
and global-route wires had put in for nothing. Padding only the ends that
miss the margin (E6 against C) removed another third, but the cells then
went onto the broadcast valid inputs, whose fanout is high, and took setup
to +32 ps (G). Keeping 60 ps of setup in the repair (H) restored it with no
more cells.

3 Top
=====

The top's runs are given in the following table. Pins are the range of the
tile clock pins' arrival at SS. Each changed the run above it unless the
change says otherwise.

=====  ================================================  =======  =======  =====  =====  ======
Run    Change                                            Latency  Pins     Setup  Hold   Cells
=====  ================================================  =======  =======  =====  =====  ======
base   top-08 layout                                     532.7    320-348  +1.4   +5.4   9,268
A      SLVT tree (BUFx24 to BUFx4), wires on M6 and M7   439.6    227-252  +6.1   +5.2   8,536
B      A, double width and spacing on the upper nets     -        273-319  +14.7  +5.1   12,278
C      A, estimates from the kit's extraction rules      -        -        -54.3  +7.2   10,792
D      A, hold repaired on extracted wires only          439.6    227-252  +30.7  +1.2   5,069
E      D, a scripted balanced trunk to the tile pins     -        275-283  -56.6  -43.9  8,374
F      D with tile k20 and tile run C                    394.7    224-242  +47.3  +5.9   5,927
G      F with tile D, delay cells as PE input buffers,   393.1    226-242  +18.8  +3.7   4,553
       margin 3
H      G with tile E6, only ends that miss padded        -        -        -41.0  +2.4   2,763
J      G with tile H, only ends that miss padded         416.0    224-264  +22.8  +2.8   1,687
K      J with strong buffers only (BUFx24, 16f, 12f)     386.8    218-255  +23.6  +2.6   3,058
cand1  K with margin 7, tile cand1, make, 14 threads     408.4    236-258  +20.1  +6.5   2,771
cand2  cand1 with tile cand2                             363.8    207-238  +17.2  +6.4   2,535
cand3  cand2 with tile cand3                             358.4    201-224  +29.7  +7.2   2,705
M12    cand3 with margin 12, route and final on 14       -        201-224  +18.8  +11.6  2,893
       threads
M17    cand3 with margin 17                              -        201-224  +14.8  +15.9  5,051
=====  ================================================  =======  =======  =====  =====  ======

The trunk to the far tiles is about 470 um of M6 and M7, and a stage of
130 um takes about 40 ps at SS even with SLVT BUFx24, so about 210 ps to the
tile pins is the floor of this die. Wider wires (B) raised the load more
than they cut the resistance. Estimates from the extraction rules (C) read
the broadcast to tile 7 short and left it 54 ps late. A trunk built by
script (E) reached the eight pins within 8 ps but no sooner than the
builder, and the builder did not then balance the spine's flops against
the tiles behind it, so hold at the PE ports missed by 44 ps.

Repairing hold only on extracted wires (D) removed 3,500 cells. The
remaining waste was the repair's own padding of ends that already met its
margin: in run G, ``pe_dst_coord[1446]`` had 9.5 ps against a margin of
3 ps and got two more cells (+42 ps). Padding only the ends that miss took
the top from 4,553 to 1,687 cells (J). With the tile's repair so tightened
too, the tile's input pins needed about 10 ps more hold at the top, which
the global route's setup repair then bought on the way into the tiles and
on ``scan_en`` (H), until the tile kept 60 ps of setup (J).

Sign-off's own check of slack on cand2 failed hold at FF by 1.8 ps on 64
PE return inputs, where the flow had read +6.4 ps. Its extraction keeps the
clock tree's coupling to neighbouring wires, which the flow's lumps to
ground, and it read the tile 0 clock pin 14 ps later (184.8 against
170.7 ps). The timer was not the cause: OpenROAD gave the flow's figure
from the flow's SPEF and sign-off's from sign-off's. A 4 ps hold
uncertainty on the tile clock pins in the repair closed those paths
(+2.0 ps at sign-off), but on cand3 three paths from the stream input to
the west broadcast then missed by 1.3 ps. Their clocks part at the root,
and sign-off read them 8.5 ps worse than the flow. A uniform margin of
12 ps (M12) gave +2.7 ps at sign-off with 2,893 cells, and 17 ps (M17)
gave +8.1 ps with 5,051. The flow keeps 12 ps.

With BUFx8 and BUFx4 allowed, the builder put them on the branches to
single tiles, which came up to 40 ps late (J, tile 7 at 264 ps). Strong
buffers alone (K) took the latency under 400 ps, but the mean moved by
20 ps between runs of 8 and 14 threads (K and cand1). The tile's 30 ps
skew bound then took 17 ps off every tile (cand2).

4 Result
========

The committed flow is cand3 with the top's margin of 12 ps. Its figures
come from the release run and are given in the release record.

5 Not Checked
=============

The tile runs before k20 and the top runs A to K were judged by the flow's
reports and the census alone. Sign-off's slack check ran on top runs D,
cand2, cand3, M12 and M17, and its slack, electrical, clock, power and drop
checks on tile cand2 and cand3. Flat timing ran on cand2 and cand3.
