.. ============================================================================
.. ir-01-clock-drop.rst : drop hot spots on the clock trees, diagnosis and fixes
.. ============================================================================

=================================================
IR 01: Drop Hot Spots on the Clock Trees, Fixes
=================================================

1 Diagnosis
===========

Release 1.1 met the drop limits at both levels, but the worst point of every
rail at every bump alignment was a clock-tree cell. The diagnosis read the
voltages and currents that the sign-off solver wrote for the release runs
tile-20-release and top-12-release and for the four moved bump maps of the
top, with ``scripts/drop_points.py`` (worst points, straps, via cuts, local
power) and ``scripts/drop_map.py`` (pictures). Nothing was solved again for
it. The worst points are given in the following table, drop in percent of
0.7 V.

=====  ======================  ==================  =======  ==========================
Level  Map                     Rail                Drop     Worst point
=====  ======================  ==================  =======  ==========================
tile   -                       VDD                 0.284    ``clkbuf_leaf_55_clk``
tile   -                       VSS                 0.302    ``clkbuf_0_clk`` (root)
top    nominal                 VDD                 0.878    ``clkbuf_9_3__f_clk``
top    nominal                 VSS                 1.047    ``clkbuf_leaf_1__05898_``
top    x + 12.5 um             VDD                 0.925    ``clkbuf_9_3__f_clk``
top    y + 12.5 um             VSS                 1.100    ``clkbuf_leaf_1__05898_``
=====  ======================  ==================  =======  ==========================

Tile. Every one of the 20 worst points of each rail is a clock buffer, a
clock gate or a cell on the same rail segment as one. About 60% of the worst
drop is local: the cells within 2 um that draw nothing read 0.75 to 0.80 mV
against 2.0 to 2.1 mV at the buffer. The local part splits into the 18 nm
rail to the nearest M2-M5 stack (up to 1.3 um, 31 to 38% of the drop), the
stack itself (3, 2 and 2 cuts in V2, V3 and V4), and the M5 strap and its
two-cut via up to the M6 pin strap. A leaf buffer draws 34 to 47 uW on a
2.7 um rail segment whose flops draw 1 to 3 uW each, so the clock tree
gives about 1.8 mV of the worst 2.0 mV. By the split below the clock tree is
about three quarters of the tile's power.

Top. The VSS peak is the gated tree of the west activation stage, whose root
and five leaves stand in one column at x = 215.7 um with the stage's bus
repeaters, 3.5 um from one VSS strap on M5 and 7.3 um from the next, since
the spine's M5 straps stood 10.8 um apart for each rail. The rail from that
column to its stack holds 2.8 mV of the 7.3 mV. The VDD peaks lie in the
spine's top 10 um, whose nearest VDD strap on M6 lies over the tile row and
exists only in the channels, so those rows reach VDD through up to 9.8 um of
M5. About two thirds of each peak is the clock tree's current. Once both
spots are cleared, the worst point becomes a tile's centre feed point, where
sign-off takes each tile's whole current in, at about 0.86%.

The power split at the virus is given in the following table, in mW. The
clock tree is the clock buffers and gates with the flops' internal power,
which stands in for their clock pins and so makes it an upper estimate.

=====  =============  ===========  ==========  ==========  ======
Level  Clock buffers  Clock gates  Flops       Rest        Total
=====  =============  ===========  ==========  ==========  ======
tile   2.819          2.494        7.261       4.414       16.988
top    1.956          0.049        1.985       10.967      14.956
=====  =============  ===========  ==========  ==========  ======

The clock tree is 74% of the tile's power and 27% of the top's own cells.

Placement density. Global placement of the tile at a density of 0.62
against 52% of the core packs the centre 40 um to 63.5% and leaves the west
and east 10 um at 27%. The centre draws 2.33 uW/um2 against a mean of 1.67,
and its hottest 5 um bins (4 to 4.7 times the mean) are flop banks whose
power is 85 to 97% clock tree. The density target does concentrate the
current, but spreading to the routed 57.5% would take about 10% off the
centre's power per area, worth 0.1 to 0.15 mV at the peaks, which single
buffers on their rails set. It was therefore not done, since it also
stretches the clock and data wires that timing rests on.

The maps of Release 1.1 are ``runs/img/drop-1.1-*.png`` (tile, top at the
nominal map, and each top rail at its worst alignment).

2 Fixes
=======

Each fix is in the flow scripts, with its reason beside it.

Top:

* M5 straps every 2.7 um for each rail in the spine and the strip, as in
  the tile, in place of 10.8 um (``flow/sgx_top/power_grid.tcl``).
* M8 straps of 0.96 um on a 2.96 um pitch, in place of 1.6 um on 5.2 um, so
  that a strap of each rail lies within 1.5 um of every point of a tile's
  centre M7 pair. Each rail keeps 32% of the layer.
* Clock gates moved to the centre of their registers before the tree is
  built (``flow/sgx_top/cts.tcl``). The west activation gate stood 30 um
  from its subtree's root, at its box's edge next to the enable's pin.
* The hold repair after detailed routing is timed on parasitics from the
  open extractor that sign-off runs (``flow/sgx_top/extract.tcl``), with a
  margin of 10 ps and 30 ps of setup kept. This is the cause of the top's
  small hold at FF at sign-off: on the Release 1.1 top, the router's timer
  gave the stream-input to west-broadcast path 12.84 ps with the flow's
  SPEF and 2.73 ps with sign-off's, which is sign-off's own figure. The
  sign-off extraction put the capture clock 12.6 ps and the launch clock
  7.3 ps later, along the trunk wires.
* After the hold repair, each end under 30 ps of hold at SS gets one delay
  cell, and after the route the layout is extracted again and the repair's
  delay cells on ends under 30 ps of setup are made smaller, keeping 30 ps
  of hold at SS and 20 ps at FF (``flow/sgx_top/route.tcl``; Section 3,
  Setup behind the top's hold cells).

Tile:

* M5 straps in VDD and VSS pairs 0.072 um apart, 0.216 um wide, with arrays
  of plain cuts in the M2-M5 stacks (6, 4 and 3 cuts against 3, 2 and 2)
  (``flow/sgx_tile/floorplan.tcl``).
* Each clock buffer and gate moved along its row after the tree until it
  stands across a strap pair, so that both its rails meet a stack beside it
  (``flow/sgx_tile/cts.tcl``).
* The tile's repair kept 55 ps of setup at global route and 75 ps in the
  hold repair in trials b8 and b9. This was withdrawn (Section 3, run t1),
  and the release keeps Release 1.1's bounds.

The spine's missing VDD strap on M6 in its top 10 um was not added. With M5
at 2.7 um those rows read 0.45 to 0.51% against the tile feed points' 0.75
to 0.85%.

3 Runs
======

The top was judged on the Release 1.1 tile, each run from the stage that
changed, on 4 to 6 threads; the flow is deterministic over the thread
count (run e0 repeats Release 1.1's figures exactly). Timing is the router's
timer on the open extractor's SPEF of the final layout, which gave
sign-off's figures on Release 1.1 (e0), setup at SS and hold at SS and FF in
ps. The drop is sign-off's own ``--only power,ir`` run, over the five bump
maps where given, with each tile at 16.988 mW. Latency is the mean arrival
at the top's own flops at SS from ``make census``.

=====  ==========================================  =====  =====  =====  =======  =====  =======  =========  =========
Run    Change                                      Setup  Hold   Hold   Hold     Lat.   Power    VDD worst  VSS worst
                                                   SS     SS     FF     cells           mW       %          %
=====  ==========================================  =====  =====  =====  =======  =====  =======  =========  =========
e0     Release 1.1 scripts                         25.35  27.99  2.73   2,893    358.4  150.86   0.925      1.100
e1     M5 every 2.7 um                             9.06*  -      -      2,833    387.6  151.26   0.860      0.861
e2     e1, hold on open extractor, margin 8        -      20.14  6.42   2,270    -      -        -          -
e3_10  e1, as e2 with margin 10                    -      20.14  9.76   2,616    387.5  -        -          -
e3_12  e1, as e2 with margin 12                    -      20.14  11.79  3,059    -      -        -          -
e4     e3_10, gates at their registers, M8 at      30.04  28.48  9.26   2,131    381.1  150.89   0.852      0.832
       2.96 um
e5     e4 with M5 every 5.4 um                     29.48  24.82  5.77   2,416    375.1  -        -          -
=====  ==========================================  =====  =====  =====  =======  =====  =======  =========  =========

\* the flow's own figure, on gather_ready through a delay cell of 76 ps,
which the hold repair's kept setup then removed (e2).

In e1 and e2 the worst drop of both rails moved to the tile feed points (VSS
0.839% nominal, 0.861% at y + 12.5 um); the spine's worst clock buffer read
0.558 and 0.595%. In e2 and e3 the SS hold of 20.14 ps was a scan path from
the ungated ``west_valid`` into the gated activation data, whose gate stood
30 um from its subtree's root; moving the gates (e4) took it to 28.5 ps. In
e4 no clock cell is a rail's worst point at any map: the worst are tile feed
points, 0.852% VDD at y + 25 um and 0.832% VSS at x + 12.5 um, where the
spine's worst clock cells read 0.506% and 0.578%.

The top's mean clock latency rose by 17 to 29 ps in every run with the
denser M5 grid, already at the clock tree (the tile pins' arrival 133 to
148 ps), since the placement came out different; M5 every 5.4 um (e5) gave
back only part of it and lost 3 ps of SS hold. It is the one figure of the
top's in this table that stays above Release 1.1.

The tile's trials ran on the folded RTL, each judged by the tile's own
sign-off ``--only power,ir`` run of its final layout, and by ``--only
timing`` where the table gives sign-off slacks; the others are the flow's
own figures. The gap is the worst clock cell's drop less the worst other
cell's, per rail, in percentage points. They are given in the following
table, drop in percent, slack in ps, power in mW at the virus.

=====  ==========================================  =====  =====  ==============  ===========  ===========  =======  ======
Run    Change                                      VDD    VSS    Gap VDD / VSS   Setup SS     Hold SS/FF   Hold     Power
                                                                                                           cells
=====  ==========================================  =====  =====  ==============  ===========  ===========  =======  ======
1.1    tile-20-release                             0.284  0.302  +0.015/+0.001   75.7         12.0/7.4     1,476    16.99
b1     folded RTL, Release 1.1 scripts             0.343  0.297  +0.061/+0.022   65.3 flow    6.7 flow     1,459    16.68
b6     strap pairs, plain cuts, clock cells over   0.169  0.184  +0.002/+0.015   59.6 flow    9.9 flow     1,419    16.80
       the pairs
b8     b6, repair keeps 55 and 75 ps of setup      0.169  0.184  +0.002/+0.015   85.4         24.3/8.1     1,441    16.83
b9     b8, the tree's sink clusters of 12          0.165  0.149  +0.012/0.000    90.9 flow    7.5 flow     1,405    17.19
b10    b8 with pairs of 0.120 um straps            -      -      -               64.2 flow    10.1 flow    1,512    -
v1     Release 04 tile, clock cells a quarter of   0.193  0.170  0.000/+0.014    66.5         25.1/8.5     -        16.80
       the way from the VSS strap to the VDD one
=====  ==========================================  =====  =====  ==============  ===========  ===========  =======  ======

The pairs and the moves cleared the tile's drop from 0.30% to 0.18% (b6).
A clock cell centred on a pair stands 0.144 um from each rail's stack, and
0.072 um between the straps is M5's least spacing for wide wires, so the
VSS gap of 0.015 pp could not be closed this way. The sink clusters of 12
(b9) closed it but added 0.4 mW, and were not kept. The repair bounds of
b8 met every timing figure in the tile but broke the top (run t1 below) and
were withdrawn, so the release's tile is b6's flow, rebuilt by ``make
signoff``. The outline and pins of b1, b4 to b6 and b10 were compared with
the Release 1.1 DEF and found equal; b2 and b3 moved the VDD pins on M6 and
were dropped.

Run v1, after Release 04, tried the VSS gap once more. The drop report puts
each cell's current into its rail at the cell's middle, and
``clkbuf_leaf_53_clk`` stood 0.147 um from its VSS stack, so v1 moved each
clock cell to a quarter of the way from the VSS strap to the VDD one (0.093
um from the VSS stack for that buffer, on the site grid). Its VSS drop fell
from 0.1847% to 0.1701%, but the flop beside it fell with it, and the gap
stayed at 0.014 pp: the buffer stands about 0.1 mV above its neighbours
wherever it sits along the pair. The worst VDD point rose to 0.193%, a tie
between ``clkbuf_leaf_31_clk`` and a logic cell, and the tile's hold at FF
fell to +8.5 ps. v1 was not kept. The figures are the tile's own sign-off
``--only slack,power,ir`` run on this machine's build.

The top was then run on the Release 1.2 tile, whose views changed the
tile pins' timing, on 14 threads. Run t1 is the tile with 55 ps of setup
kept at its global route and 75 ps in its hold repair; its PE inputs asked
about 22 ps more hold of the top (``pe_dst_ready[12]``, 59.9 to 81.6 ps at
SS in the timing view) and 23 ps less setup, and the top's padding of them
left setup at -7.9 ps. Run t2 keeps Release 1.1's bounds in the tile and is
the layout of record Release 03. Runs t3 and t4 were two attempts at the
top's hold on t2's tile. The figures are given in the following table, in
the units of the table above; the tile's setup and hold are the flow's own.

=====  ==========================================  =====  =====  =====  =====  =====  =======
Run    Change                                      Tile   Tile   Top    Top    Top    Top hold
                                                   setup  hold   setup  hold   hold   cells
                                                                 SS     SS     FF
=====  ==========================================  =====  =====  =====  =====  =====  =======
t1     tile repair keeps 55 and 75 ps of setup     81.65  9.65   -7.89  26.59  9.85   2,814
t2     tile repair as in Release 1.1               59.58  9.93   28.27  15.53  2.79   2,095
t3     t2, top hold repair keeps 20 ps of setup    59.58  9.93   20.99  15.53  4.57   2,097
t4     t2, the tree builder sizes the top's gates  59.58  9.93   30.54  25.26  1.77   2,295
=====  ==========================================  =====  =====  =====  =====  =====  =======

In t2 the top's worst hold at SS is again a scan path from an ungated
register into a gated one, ``out_valid[1]`` into ``out_coord[11]`` of merge
node 4, behind an ICGx2 that took 58 ps at SS into 10 fF. At FF the worst
hold is a PE return input whose setup (28.3 ps) lies below the 30 ps that
the hold repair keeps, so the repair left it. Letting the repair use 10 ps
of that setup (t3) took FF hold only to +4.6 ps and setup to +21.0 ps.
Letting the tree builder size the gates, as the tile's does (t4), took the
gates to ICGx8DC in SLVT and SS hold to +25.3 ps, but the tree came out
different and FF hold fell to +1.8 ps on ``pe_dst_value[194]``. Neither was
kept, and t2 went to sign-off.

Flat timing at FF
-----------------

The ``make signoff`` at 2ba2d28 read flat hold at FF of -1.51 ps in both
modes, on ``pe_ret_valid[4]`` into the write pointer of merge node 10 in
tile 0, with four more PE return inputs into tiles 0 and 4 below zero, while
the tile alone read +8.0 ps and the top with the tile's views +3.2 ps on the
same input. The gap was taken apart on those layouts with the router's timer
at FF, one session a question:

- Parasitics. Flat timing read each level's SPEF from the flow's final
  stage, which the router's own extraction writes. On the two sign-off runs'
  SPEF files the same path read -4.94 ps, so the flow's SPEF had hidden
  3.4 ps. Flat timing in ``make signoff`` now reads the sign-off runs'
  SPEF files (fab2ed0), and its fault run shows it failing where they are
  missing.
- The tile's timing view. It is written from the flow's SPEF too. Written
  again from the sign-off run's SPEF, its hold at ``pe_ret_valid[4]`` (the
  table's first entry) rose from 48.76 to 50.44 ps, and by 1.2 ps on the
  mean over the 977 input pins (-3.3 to +3.9 ps). The top's hold repair and
  its sign-off read the view, and so see this path about 1.7 ps better than
  flat timing does. The views were not changed in this release.
- The budgets' reference. The top's port budgets count from the register
  nearest the mean clock arrival of the top's own registers, since the
  tiles are blocks there: at FF a broadcast register of the spine, whose
  early arrival is 259.5 ps. Flat timing counts from the mean over every
  register, the tiles' included, and takes a register in tile 5 at
  253.0 ps, so a port's data leave 6.5 ps earlier there.

The three add up: +3.2 - 1.7 - 6.5 = -5.0 ps against -4.94 read. The top's
hold repair could not take the path further, since it keeps 30 ps of setup,
and the PE return inputs of the end tiles have little of either. Tile 0, at
the west end, gets its clock pin last: the late arrival at FF is 201.9 ps
against 175.2 ps at tile 3 and 189.9 to 197.4 ps at the others (SS: 265.5
against 240.7 to 266.3 ps). Its view asks some 60 ps of hold at FF and
155 ps of setup at SS at those pins, and the top's worst setup at SS
(+28.2 to +31.0 ps) and worst hold at FF (+3.2 ps) are both PE return
inputs. Each picosecond of delay that the top adds on such an input costs
more setup at SS than it gives hold at FF: run t3 bought 1.8 ps of FF hold
with 7.3 ps of setup. Flat timing at +5 ps would ask some 10 ps more at FF
of these inputs and take the top's setup well below Release 1.1's +25.3 ps,
so no such padding was made.

The window could be widened inside the tile, by hold delay on the short
paths from the PE return pins alone, where the long paths keep their setup.
With the tile's own hold budget at all those pins lowered by 10 ps, its
repair would have to pad about 1,000 endpoints a tile (the inputs' endpoints
whose hold slack lies within 20 ps), some 8,000 cells in all against 1,254
left under the Release 1.1 count. On the sign-off runs' SPEF the worst five
flat paths at FF all started at a return's valid bit, so run t5 lowered the
tile's hold budget by 10 ps at the 16 ``pe_ret_valid`` pins alone (commit
bed8522). Its ``make signoff`` in a clean clone (runs tile-24-signoff and
top-16-signoff) gave SIGNOFF PASS at both levels and the following figures
against those of the release runs at d21358e:

=====================================  ================  ================
Figure                                 d21358e           t5
=====================================  ================  ================
Flat hold at FF, setup at SS           -4.94, +46.13 ps  +3.38, +43.46 ps
Top setup SS, hold SS, hold FF         +28.2, +15.6,     +32.0, +25.5,
                                       +3.2 ps           +10.1 ps
Tile setup SS, hold SS, hold FF        +68.3, +26.0,     +64.6, +25.2,
                                       +8.0 ps           +9.4 ps
Mean latency at SS, tile, top          153.3, 396.1 ps   154.1, 374.3 ps
Skew at SS, tile, top                  22.3, 42.0 ps     23.8, 46.1 ps
Hold delay cells in all                13,447            14,412
Power, tile, top                       16.80, 149.56 mW  16.81, 149.78 mW
Tile drop VDD, VSS                     0.169%, 0.184%    0.169%, 0.185%
Top drop at the nominal map            0.741%, 0.803%    0.741%, 0.803%
=====================================  ================  ================

The tile's repair added only 12 cells on the return inputs, and the top's
tree came out different with the new views: its latency fell by 22 ps, its
reference moved with it, and its hold repair put 250 more cells on the PE
return inputs (1,176 against 926). The share of each change in the gain
was not separated. The scan checks then failed at the top: chain 64 forks
after 459 flops (scan shift) and 113 scan flops lie on no chain (floorplan
check), and t5 was withdrawn (e27697d). The clock tree and route stages of
both levels were then made to trace every chain after their repairs and
stop unless the chains hold every scan flop once (249f04b); on t5's
database the top's clock tree stage stopped with 5,116 of 5,425 scan flops
reached.

The fork was first put down to the setup repair of the top's clock tree
stage, since a chain traced through buffers after it showed the scan
inputs of ``west_data[224]`` and ``west_data[166]`` of the activation stage
on one new buffer fed from ``west_data[163]``. A probe of the placement
and clock tree stages on a rebuild of t5 showed otherwise. The placement
stage's setup repair had hung the scan input of ``west_data[166]``, whose
predecessor is ``west_data[163]``, behind two inverters: a ``CKINVDCx16``
of the netlist, which also drives logic, and a new ``INVxp33``. That shifts
correctly. The project's chain trace passed BUF, HB and INV cells but not
the CKINVDC cells, which synthesis uses as inverters, so the reorder behind
the clock tree saw chain 64 end at ``west_data[163]``, reordered the flops
up to there and joined ``scan_out[64]`` to the last of them. The flops from
``west_data[166]`` on were left hanging off ``west_data[163]``, and the
clock tree stage's setup repair then put that input beside
``west_data[224]``'s, where the check saw the fork. The cut was the
reorder's, not the repair's.

The trace now passes the CKINVDC cells too (1838766), and the chain check
runs after the placement stage as well and checks every link: each scan
input driven by its predecessor's output, or by the chain's scan input,
through an even number of inverters, and each scan output by its chain's
last flop. ``make scan-chain-fault`` forks a placed tile chain and shows
the check failing. The release's tile and top, rebuilt with it, came out
equal to the hashes of the release's layouts. t5's budget line was then put
back (acf8f9b). On that build every chain of both levels was whole after
placement, the clock tree and routing, and the sign-off command's slack
item and parasitics gave the following, against the first t5 build:

=====================================  ================  ================
Figure                                 t5, first build   t5, rebuilt
=====================================  ================  ================
Flat hold at FF, setup at SS           +3.38, +43.46 ps  +4.32, +28.61 ps
Top setup SS, hold FF                  +32.0, +10.1 ps   +13.7, +10.06 ps
Tile setup SS, hold FF                 +64.6, +9.4 ps    +64.6, +9.4 ps
=====================================  ================  ================

The tile is the same. The top differs from the first build from the
reorder on, since its chain 64 is now reordered whole. Its setup is limited
by one path, ``pe_ret_valid[15]`` into tile 0 (+13.7 ps at SS; the next is
+28.1 ps, ``pe_dst_ready[62]`` into tile 3). The top's hold repair put an
``HB2xp67`` on it (44 ps at SS), and on the sign-off parasitics that
input keeps +29.1 ps of hold at FF, against +10.06 ps for the top as a
whole. With t5 the tile's view asks 138 ps of setup and 33 ps of hold at
SS there, against 104 and 64 ps in the release's, so the tile's own hold
repair moved the window of that input by some 30 ps. The hold repair keeps
30 ps of setup on the open extractor's parasitics of the first detailed
route; the path lost the rest once the new cell was routed. These layouts
were the first release of 1.2: ``make signoff`` at acf8f9b and ``make
release`` at 7c859d0 (runs tile-25-signoff to top-18-release) signed both
levels off with flat timing passing, and record Release 03 gives their
figures. The next subsection mends the top's setup.

Setup behind the top's hold cells
---------------------------------

On the Release 03 top, with the sign-off run's parasitics, the setup path
at ``pe_ret_valid[15]`` into tile 0 ran through the port's HB1xp67
(27.6 ps at SS) and the repair's ``hold32074``, an HB2xp67 of 44.1 ps at
SS and 19.2 ps at FF. The path kept +29.1 ps of hold at FF and +108.4 ps
at SS, so a smaller cell would have met both. The hold repair keeps 30 ps
of setup, but its new cells' nets are not routed when it times them, and
once routed the path kept +11.8 ps at the router's timer on the same
parasitics (+13.7 ps at sign-off). The next four ends, up to +31.7 ps, were PE inputs behind
such cells too.

The route stage now extracts the routed layout once more with the open
extractor. On each end under 30 ps of setup at SS, each cell of the repair
on its worst path is made one size smaller at a time (HB4xp67 down to
HB1xp67), until the end keeps 30 ps or a path through the cell would fall
under 30 ps of hold at SS or 20 ps at FF. The FF floor is the repair's
margin of 10 ps and the 4.4 to 7.1 ps by which flat timing reads the PE
inputs worse than the top does (see below). A smaller cell keeps its
place, fill closes the gap, and the changed nets are routed again. Three
cells were trimmed, as the stage's log gives them in the following table
(slacks in ps on the stage's own extraction).

==============  ====================================  =======  =======  =========  =========
Cell            End                                   From     To       Hold FF    Setup SS
==============  ====================================  =======  =======  =========  =========
``hold32074``   ``g_tile[0]`` ``pe_ret_valid[15]``    HB2xp67  HB1xp67  20.01      33.07
``hold32038``   ``g_tile[3]`` ``pe_dst_ready[14]``    HB3xp67  HB2xp67  24.51      46.56
``hold32065``   ``g_tile[0]`` ``pe_ret_valid[0]``     HB3xp67  HB2xp67  26.81      46.97
==============  ====================================  =======  =======  =========  =========

The top's worst hold at SS, 27.0 ps against Release 1.1's 27.9 ps, was a
shift path with no logic between two flops on one clock leaf
(``g_input[1].g_pair.offset`` into ``g_input[0].count[0]`` of merge node 3,
both on ``clkbuf_leaf_33_clk``). The hold repair's margin binds at FF, and
such paths keep about 27 ps at SS. After the hold repair, the route stage
now puts one HB1xp67 ahead of each end under 30 ps of hold at SS whose
setup keeps 60 ps. Thirteen ends got one: nine scan inputs, the
activation register ``west_data[210]`` and three data registers of the
register port.

On this machine's build at f48ede1, the sign-off command's slack item and
flat timing on its parasitics gave the following against the Release 03
layouts.

=====================================  ================  ================
Figure                                 Release 03        f48ede1
=====================================  ================  ================
Top setup SS                           +13.7 ps          +32.6 ps
Top hold SS, FF                        +27.0, +10.06 ps  +29.95, +10.21 ps
Flat setup SS, hold FF                 +28.61, +4.32 ps  +47.45, +4.12 ps
Top hold delay cells                   2,448             2,461
=====================================  ================  ================

The release runs of record Release 04 gave the same figures.

The top's setup is then set by ``pe_ret_valid[122]`` into tile 7, whose
end kept 30.7 ps on the stage's extraction, above the trim's 30 ps. Flat hold at FF fell by 0.2 ps on ``pe_ret_valid[127]``
into tile 7, whose cells did not change. Its wires were routed again with
their neighbours' in the second pass, and the difference was not traced
further. On the final wires the router's timer read the top's hold at FF as
+10.18 ps on the open extractor's SPEF, against sign-off's +10.21 ps, so
the extraction gap on the clock nets that the top's hold goal names is
closed in the flow.

Run n1 tried the top's latency once more. The 149 clock nets to which the
tree builder gave double spacing also got double width on M4 to M7, to
lower the resistance of the 500 um trunk to the end tiles. The top's mean
latency at SS rose from 372.6 to 393.5 ps, and the tile pins were reached
at 226 to 252 ps against 212 to 238 ps. On the flow's parasitics the
stages of the trunk to tile 7 drove 15 to 19% more load (18.3 against
15.4 fF after the first branch, 36.1 against 30.7 fF after the third), and
no wire delay along it fell, so on these layers the wider wires' capacitance
outweighed their lower resistance. The run was not kept.

Run n2, after Release 04, built the top's tree of BUFx24 and BUFx16f alone,
without BUFx12f, for stronger repeaters on that trunk. The tile pins were
reached at 232 to 259 ps, the mean latency of the top's registers rose to
391.7 ps, their spread fell to 37.2 ps (371.5 to 408.7 ps, against 38.4 ps
at Release 1.1), and the hold repair put in 2,986 cells at the top against
2,461, which takes the design to 14,850 against the goal's 14,701. It was
not kept. Run s1 bounded the tile's tree at 25 ps of skew in place of 30.
The tree builder reported the same tree (20.8 ps of skew, with 18.9 ps
reserved for routing) and the tile's final DEF came out byte-equal, so
the bound binds only at 20 ps, which costs a branch level and about 17 ps
of insertion (``flow/sgx_tile/cts.tcl``). Both figures are ``make census``
on this machine's builds.

Flat hold at FF stays under Release 1.1's +10.05 ps. On the f48ede1 build,
flat timing at FF on the sign-off parasitics read 1,151 input ports under
10.05 ps (484 ``pe_ret_psum``, 465 ``pe_ret_coord``, 91 ``stream_coord``,
45 ``stream_value``, 41 ``pe_dst_ready``, 16 ``pe_ret_valid``, 8
``stream_valid`` and ``gather_ready``). Timed through the tile's views the
top read each of these 4.4 to 7.1 ps better (5.45 ps on the mean), which is
the budgets' reference and the views' parasitics of the Flat timing at FF
subsection. For all but one of them (``pe_ret_valid[127]``) the top's setup
would keep 30 ps with the delay that closes the gap, but 613 have no cell
of the hold repair on their path, and each would need one. The goal leaves 376 cells under the 14,701 of
Release 1.1, so the figure cannot be met by adding a delay cell to each.

Two trials followed on the f48ede1 build, neither kept:

- g1 grew the delay cells already on these paths instead, the PE ports'
  own HB1xp67 among them, one size at a time (BUFx2 up to HB4xp67) until
  each end kept 18 ps of hold at FF at the top (the repair's 10 ps, the gap
  of 7.1 ps and 1 ps for the routes to come), while every path through the
  cell kept 26 ps of setup at SS. An end with no such cell got one HB1xp67.
  It grew 2,079 cells and added 57. Every input port then read at least
  +10.44 ps in flat timing at FF, and flat hold rose to +9.38 ps, now on a
  shift path inside every tile (``u_route.g_route[7].coord_register[1]``
  into ``u_port_out.g_port[9].g_entry[0].value[3]``), which is the tile's
  own hold at FF of +9.4 ps. The top's setup fell to +27.7 ps, its hold
  stayed at +10.21 ps at FF and +29.95 ps at SS.
- g2 added to g1 the tile's hold repair timed on the open extractor's
  SPEF, as the top's is, to lift the tile's own hold. The tile read setup
  +77.3 ps and hold at FF +9.58 ps at sign-off, three ends under 10.05 ps.
  Its timing views changed, the top's tree came out different (mean latency
  390.2 ps against 372.6 ps) and the top's hold repair put in 3,297 cells,
  so the design held 15,849 delay cells against the 14,701 of the goal.

g1 met no figure that f48ede1 misses and took 4.9 ps of the top's setup,
and g2 broke the cell count and the top's latency, so the release is built
without them. Flat hold at FF is limited by the inputs' 4.4 to 7.1 ps gap
at the top, and behind it by the tile's own hold at FF.

Release 1.2, third build
------------------------

The third build takes up the tile's setup and skew, the top's hold delay
cells and flat hold at FF once more, each from a cause read in the layouts
of record Release 04. All trials ran on 14 threads from the stage that
changed. Slacks are sign-off's ``--only slack`` runs where the table marks
them so, and otherwise the route stage's own final report; latency and skew
are ``make census`` at SS.

The tile's setup of +64.6 ps was ``pe_ret_valid[15]`` into the counter of a
merge node's input, behind an HB2xp67 of 38.6 ps at SS that the hold repair
had put ahead of the port's input buffer for the write pointer's hold. The
repair pads an end at the first driver on its path where setup allows,
which for an input is the port, so all its paths pay for it. Trial A runs
the repair twice, first keeping 80 ps of setup, so that such a pad is
refused and the end is padded on its own branch, then with the 60 ps as
before. The write pointer kept its hold behind a pad further down, and the
tile's setup rose to +89.3 ps at sign-off with 5 more delay cells a tile.

The tile's skew of 23.8 ps at SS, without derates, was set by the four
valid-bit gates of the beat buffer, ICGx2 and ICGx3 in LVT behind a leaf
with 58 ps of slew, whose registers arrived 22.3 to 23.7 ps after the
tile's earliest. Trial B gives each gate whose latest register comes more
than 20 ps after the earliest the SLVT cell of its size, which has the same
footprint, on the extracted wires ahead of the hold repair. It swapped
those four gates and took the skew to 19.95 ps (141.9 to 161.9 ps).

Each changed tile gave the top different timing views, a different
placement and a different tree, and the top's hold repair then needed 3,453
to 4,298 cells against 2,461. The cause was read at the top's clock pins of
the tiles. On the Release 04 top, at SS without derates, the tree reached
tile 7 at 249.9 ps and tile 0 at 239.6 ps against 217.0 to 227.6 ps for the
others, since the end tiles lie some 470 um from its root; behind their
strip cells alone, 1,074 PE return inputs missed the repair's margin at FF,
1,047 of them on tiles 0 and 7, and 1,148 of the repair's 2,461 cells stood
first on PE input paths. With trials A and B together (C) the late tiles
were 0, 3, 6 and 7 and 2,101 inputs missed. Trial D asked the tree builder
to reach tiles 0 and 7 20 ps earlier (a clock latency of -20 ps on their
pins, built as skew). It delayed every other sink instead, and the top's
mean latency rose to 412.6 ps.

The top's route stage therefore grows each PE pin's strip cell ahead of the
repair, one size at a time, while every path through it keeps the repair's
30 ps of setup at SS. Trial E grew to the margin alone and held 1,294 repair
cells at the top, but its grown cells ended at the margin, and the top's
hold at FF fell to +9.27 ps at sign-off. The review given in the Salvia-SGX
Design Review, Section 7, followed. The release's step (G) walks from each
tile pin through any earlier repair cells to the fixed strip cell, outputs
included, grows inputs towards 18 ps of hold at FF (the margin and the 4.4
to 7.1 ps by which flat timing reads them worse) and keeps a size only at
12 ps or more. Its flat hold at FF read +9.35 ps, on a shift path inside tiles
3, 0 and 7 (``u_route.g_route[7].coord_register[1]`` into
``u_port_out.g_port[9].g_entry[0].value[3]``), which had met the tile's
repair margin on the router's extraction and read 0.6 ps under it at
sign-off.

Trial H raised the tile's hold margin to 11 ps. The tile took 144 more
cells and still read +8.08 ps at FF at sign-off on an input, the top's
tree gave a mean latency of 399.5 ps, and flat hold failed at -1.77 ps on
``act_in_data[131]``; it was not kept. Trial I put one HB1xp67 on each
register-to-register end under 11 ps at FF in the tile instead (58 a tile).
Its tree gave a mean latency of 390.0 ps with 30.5 ps of skew, and flat
hold read +6.73 ps on ``pe_dst_value[450]`` out of tile 3, which the top
timed at +20.07 ps: flat timing reads the PE outputs up to 13.3 ps worse.
Trial I2, the release's flow, grows the output strip cells to 24 ps, and
flat hold read +8.62 ps on ``act_in_data[105]`` into the west activation
register ``u_act_pipe.west_data[105]``, a top port path that crosses no
tile.

The trials are given in the following table, in ps, with the delay cells
of both levels (8 tiles and the top).

=====  ==============================================  ========  ========  ========  ========  ========  ========  ======  ======
Trial  Change                                          Tile      Tile      Top       Top       Flat      Top       Top     Delay
                                                       setup     hold FF   setup     hold FF   hold FF   latency   skew    cells
=====  ==============================================  ========  ========  ========  ========  ========  ========  ======  ======
R04    Release 04                                      +64.6 s   +9.40 s   +32.6 s   +10.21 s  +4.12     372.6     44.8    14,325
A      tile hold repair in two passes                  +89.3 s   +9.40 s   +31.4     +9.52     -         374.1     44.5    15,523
B      late clock gates to SLVT                        +64.3 s   +7.58 s   +29.4     +9.50     -         356.0     44.1    16,242
C      A and B                                         +88.5 s   +8.03 s   +32.5     +9.60     -         383.4     43.1    15,421
D      R04, tiles 0 and 7 asked 20 ps early            +64.6 s   +9.40 s   +12.1     +9.81     -         412.6     39.3    14,177
F      R04, strip cells grown to the margin            +64.6 s   +9.40 s   +32.3     +9.75     -         372.6     44.8    13,274
E      C, strip cells grown to the margin              +88.5 s   +8.03 s   +33.1 s   +9.27 s   +5.53     383.4     43.1    13,262
G      C, strip cells grown as reviewed                +88.5 s   +8.03 s   +33.1 s   +10.14 s  +9.35     383.4     43.1    13,234
H      G, tile hold margin 11 ps                       +86.5 s   +8.08 s   +36.2 s   +9.54 s   -1.77     399.5     38.3    14,653
I      G, register pads in the tile                    +89.1 s   +8.13 s   +30.0 s   +10.20 s  +6.73     390.0     30.5    13,626
I2     I, output strip cells grown to 24 ps            +89.1 s   +8.13 s   +30.3 s   +10.20 s  +8.62     390.0     30.5    13,626
=====  ==============================================  ========  ========  ========  ========  ========  ========  ======  ======

An ``s`` marks sign-off's figure; the others are the route stage's final
report on the open extractor's SPEF. Flat hold is flat timing on the
sign-off runs' parasitics.

Trial B's tree gave the lowest mean latency of all, 356.0 ps, but without
trial A the tile's setup stays at +64.3 ps, and the tree is not the same
once A changes the tile's views again. The tile's hold at FF at sign-off
fell from +9.40 to +8.03 ps with B on a path whose delays hardly changed
(+9.40 and +9.31 ps on the flow's extraction, as the review read them).
Sign-off picks the budgets' reference register at each corner in a session
of its own, the flow one register for both corners. Sign-off's constraints
at FF name a different register in trials A, B and C (``flag_register[15]``
of ``g_compare[5]``, ``value[0]`` of ``g_head[2]``, ``head_coord[7]`` of
``g_port[6]``), and the review (Salvia-SGX Design Review, Section 7) read
C's 2.3 ps earlier than A's. The goal of +7.4 ps is met. The latency and
skew of the top's own registers follow the tree that each tile's views give
the top's timing-driven placement, and no trial controlled them.

4 Not Checked
=============

The drop of each trial was not solved again with the fixes' own figures
before they were run; the diagnosis' estimates were used to rank them only.
The path split of Section 1 comes from the sign-off solver's segment
currents, whose sums came out 0.83 to 1.4 times the solved drop, so its
shares are approximate. The trials of the third build were judged by
sign-off's slack item and flat timing alone, with no drop, DRC or
equivalence run, and the ECO stage's new first hold pass has not run. The
sign-off figures of the release layouts are in records Release 03, 04 and
05.
