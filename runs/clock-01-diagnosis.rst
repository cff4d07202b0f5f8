.. ============================================================================
.. clock-01-diagnosis.rst : clock latency and hold delay cells of both levels
.. ============================================================================

=================================================
Clock 01: Clock Latency and Hold Cells, Diagnosis
=================================================

1 Run
=====

Both levels were rebuilt at commit c214d20 with ``make final views
LEVEL=sgx_tile THREADS=14`` and ``make final LEVEL=sgx_top THREADS=14``.
The layout flow was that of 6ba0e4b, so the databases are those of runs
tile-16-signoff and top-08-signoff (37,410 and 44,377 placed cells, 2,865
and 9,268 hold delay cells). ``make census`` then read each level's final
database and extracted parasitics, one session a corner. All figures below
come from its reports, except where a line names another run.

The two hold counts in the records differ in kind. The 371 buffers of run
tile-04 are what raising the tile's hold margin from 6 to 12 ps added
(3,102 against 2,731 cells). The 2,865 are every hold delay cell of the tile
at the 12 ps margin: 2,126 added behind the clock tree on placement wires
and 739 on the global route.

2 Cells
=======

The placed cells of each level, without fill and decap, are given in the
following table.

==========================  ======  ======
Kind                        Tile    Top
==========================  ======  ======
Logic from synthesis        20,640  8,583
Scan flops                  9,541   5,425
Clock gates                 323     73
Port buffers                1,451   8,853
Tap cells                   1,224   4,527
Tie cells                   7       0
Clock buffers               598     340
Hold delay cells            2,865   9,268
Repair buffers and remaps   1,985   11,835
Total                       38,634  48,904
==========================  ======  ======

The flow's own count leaves out taps (37,410 and 44,377). Over the eight
tiles and the top, hold delay cells are 32,188 of 343,657 placed cells
(9.4%).

3 Hold Delay Cells by Endpoint Class
====================================

Each hold delay cell is classed by the worst hold path through it. The
classes at FF, the binding corner, are given in the following table with
the slack that those paths kept once extracted, in ps.

===========================  =====  =========  =========  ============
Class                        Cells  Endpoints  Min slack  Median slack
===========================  =====  =========  =========  ============
Tile: broadcast, table       916    678        19.3       32.7
Tile: PE return inputs       856    600        19.7       31.8
Tile: register to register   628    581        12.4       24.4
Tile: scan shift             453    435        11.0       23.3
Tile: other inputs           12     11         28.5       32.2
Top: PE return inputs        3,379  3,052      17.5       30.2
Top: PE destination outputs  2,366  1,203      35.6       86.0
Top: stream inputs           2,084  625        44.0       63.3
Top: register to register    835    453        24.1       52.7
Top: PE ready in and out     389    223        17.3       29.7
Top: scan shift and enable   111    72         7.5        41.5
Top: other ports             104    101        8.1        30.5
===========================  =====  =========  =========  ============

A delay cell is about 10 to 25 ps at FF, so most of these paths keep more
than one cell's worth of hold. At the top, 2,096 of the 2,366 cells on PE
destination outputs sit on paths with 50 ps or more, and
``pe_dst_value[321]`` keeps 92 ps behind three HB3 cells. In the tile every
class keeps at least 11 ps against a margin of 12 ps, with medians near
30 ps.

4 Clock Trees
=============

The trees at SS are summarized in the following table. Latency is the
nominal rise arrival from the clock pin.

==========================  ======================  ======================
Figure                      Tile                    Top
==========================  ======================  ======================
Clock buffers               598 (BUFx24, 12, 8, 4)  333 (BUFx24, 12, 8, 4)
Clock gates                 323                     71
Depth to flops, levels      3 to 4                  12 to 14
Depth to tile pins          -                       7
Latency to flops, mean      207.4 ps                532.7 ps
Latency to flops, range     186.7 to 217.5 ps       515.9 to 547.1 ps
Latency to tile pins        -                       319.8 to 347.7 ps
Latency at FF, mean         123.2 ps                326.1 ps
Clock wire by layer         M2 8%, M3 19%, M4 22%,  M2 6%, M3 16%, M4 18%,
                            M5 23%, M6 28%          M5 15%, M6 33%, M7 12%
==========================  ======================  ======================

The top's tree reaches the tile pins through five levels of BUFx12 and
BUFx8, each taking 40 to 50 ps at FF over about 130 um of wire. Its own
flops then wait 12 to 14 levels, so that they share the edge of the tiles'
flops, which come about 205 ps behind the tile pin. In the tile, 94% of the
flops sit behind a clock gate, and gates whose flops span up to 100 um need
a buffer level behind them, which delays every other gate by a level.

5 Causes
========

Port paths start at the mean clock arrival and the 5% derates act on the
whole clock path of launch and capture, so each costs about a tenth of the
latency in hold. At 533 ps that is about 53 ps at SS and 33 ps at FF on
every PE, stream and activation path of the top.

Most of the top's cells were not needed by the end. The top repaired hold
on the global route's wires, which read the trunk to the tiles 40% slower
than extraction (``clkbuf_3_1_0_clk`` 57.6 ps against 35.8 ps), so the
tile pins and the top's flops looked further apart than they were. The
path to ``pe_dst_value[321]`` read 53 ps of slack there with its cells and
92 ps once extracted. The repair on extracted wires that followed also
padded ends that already met its margin.

In the tile, hold was repaired on placement and global-route wires with a
12 ps margin, and the cells kept 7 to 30 ps more than that once extracted.

6 Not Checked
=============

Hold classes come from the flow's constraints, with ``scan_en`` free, and
not from sign-off's modes. The latency inside a tile, as the top sees it,
comes from the tile's timing model, not from flat timing.
