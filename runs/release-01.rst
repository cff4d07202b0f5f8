.. ============================================================================
.. release-01.rst : release 1.0 of both levels and the hand-off
.. ============================================================================

==========================
Release 01: Release 1.0
==========================

1 Runs
======

Release 1.0 is commit 2ea11fa. The runs were made in a clean clone with the
project's shared folder beside it, on 14 threads, in the following order:

1. ``make signoff THREADS=14`` at cdf8f48 (runs tile-17-signoff and
   top-09-signoff) built both levels to GDS, signed both off with
   ``--record`` and ran the project's checks, in 51 minutes with the flow
   already built (the flow alone takes about 12 minutes). The figures went
   into ``runs/signoff.csv`` at 5e3d4b2.
2. ``make release THREADS=14`` at 2ea11fa (runs tile-18-release and
   top-10-release) found every stage up to date, since only the record and
   the Makefile's release target had changed, and signed both levels off
   under the release bars in 50 minutes.
3. ``make handoff THREADS=6`` and ``make handoff-fault`` at 2ea11fa built
   and read back the hand-off in 37 s.

A first ``make release`` at cdf8f48 stopped at sign-off, which refuses
``--record`` under ``--release``: a release compares its figures with a
record written by a run of its own. The release target now passes
``--release`` alone.

2 Verdicts
==========

The verdict lines of the release run were::

    SIGNOFF PASS sgx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sgx_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       22 of 22 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    worst drop 1.100% against 1.6%: PASS
    make signoff --release: PASS

The project's checks in the same run all passed: flat timing in both modes
at SS and FF, the level figures, the floorplan check, the scan shift through
all 8 + 72 chains, the four-state reset check of both levels and the IR
alignment at five bump maps. The hand-off gave::

    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

and ``make handoff-fault`` showed the read-back failing without the tile's
LEF (``HANDOFF READBACK FAIL sgx_tile: missing view``).

3 Figures
=========

The release's figures, equal to those of runs tile-17-signoff and
top-09-signoff, are given in the following table against runs tile-16-signoff
and top-08-signoff, before the clock trees were rebuilt (records Clock 01
and Clock 02).

===========================================  =================  =================
Figure                                       Before             Release
===========================================  =================  =================
Tile setup at SS                             +59.7 ps           +75.6 ps
Tile hold, worst corner (FF)                 +9.0 ps            +6.6 ps
Top setup at SS                              +7.8 ps            +25.3 ps
Top hold, worst corner (FF)                  +7.0 ps            +2.7 ps
Flat timing, func SS setup                   +7.39 ps           +22.79 ps
Flat timing, FF hold                         +5.42 ps           +10.05 ps
Tile clock insertion at SS, mean             207.4 ps           156.5 ps
Top clock latency at SS, mean                532.7 ps           358.4 ps
Top clock latency at FF, mean                326.1 ps           242.6 ps
Skew at SS, tile and top own flops           30.8 ps, 31.2 ps   22.6 ps, 38.4 ps
Port register offset at SS, tile and top     18.7 ps, 12.9 ps   9.9 ps, 17.1 ps
Clock slew at TT, tile and top               30.1 ps, -         33.3 ps, 29.2 ps
Hold delay cells, tile and top               2,865, 9,268       1,476, 2,893
Hold delay cells, all levels                 32,188             14,701
Placed cells without taps, all levels        343,657            319,912
SLVT share, tile and top                     0.47%, 1.79%       1.74%, 3.45%
Power at the virus, tile and top             16.42, 145.99 mW   16.98, 150.83 mW
Tile drop, worse rail                        0.35%              0.30%
Top drop at the nominal map, worse rail      0.82%              1.05%
Top drop, worst of five maps                 0.87%              1.10%
Coverage, lines and branches                 100%, 100%         100%, 100%
Mutants, all and control, both levels        30/30, 20/20       30/30, 20/20
===========================================  =================  =================

4 Drop and Power
================

The power virus is the bench run ``workload``. Sign-off measured its power
at TT over the steady window from 7,054 to 7,999 ns, from simulation without
cell delays: 16.98 mW for a tile and 150.83 mW for the top with its eight
tiles, of which 14.96 mW are the top's own. The hand-off holds the activity
file as sign-off read it and each level's power report.

The worst drops per rail are given in the following table, from the
hand-off's drop summaries. The top's four moved maps shift its bumps by
12.5 um steps against the die.

============================  ====================================  ====================================
Map                           VDD                                   VSS
============================  ====================================  ====================================
Tile, own grid                0.284% at clkbuf_leaf_55_clk          0.302% at clkbuf_0_clk
                              (100.9, 41.3)                         (62.3, 39.4)
Top, nominal                  0.878% at clkbuf_9_3__f_clk           1.047% at clkbuf_leaf_1__05898_
                              (609.0, 46.7)                         (215.7, 29.7)
Top, y + 12.5 um              0.888% at clkbuf_leaf_35_clk          1.100% at clkbuf_leaf_1__05898_
Top, y + 25 um                0.879% at clkbuf_9_3__f_clk           1.029% at clkbuf_leaf_1__05898_
Top, y + 37.5 um              0.887% at clkbuf_9_3__f_clk           1.008% at clkbuf_leaf_1__05898_
Top, x + 12.5 um              0.925% at clkbuf_9_3__f_clk           0.994% at clkbuf_leaf_1__05898_
Sum at 1.25 times the virus   1.25 x (0.284% + 0.925%) = 1.51%      1.25 x (0.302% + 1.100%) = 1.75%
============================  ====================================  ====================================

Every sum is within the 3% per rail of the specification. The top's
analysis takes each tile as one load of its own sign-off run's power, fed at
one node in the tile's centre column (y = 90.585 um on VDD and 86.535 um on
VSS). The top's drop at that node is taken as the tile's supply, and the
tile's own analysis feeds all its M6 pins at the full supply. How a tile
spreads its current over its pins, and the top's drop between a tile's
centre and its edges, are therefore not analysed, the two levels are added
and not solved together, and all eight tiles take the activity of the same
run.

The top's worst point, 1.05% at the nominal map against 0.82% before, is
the leaf buffer ``clkbuf_leaf_1__05898_`` (BUFx16f in SLVT, 53 flops) of the
west activation stage, behind that stage's clock gate. The earlier worst
point was a flop of the same stage. No fix was tried in this release.

5 Open and Not Checked
======================

Nothing stands open in ``signoff/pending``. The drc check ran on 36 of 117
windows in the tile and 303 of 1,512 at the top, and ASAP7 has no LVS deck,
so lvs traced metal and vias to the cells' pins without extracting devices.
The hand-off's netlists with physical cells were linked by the timer but not
compared cell by cell with the layout. One SPEF serves every corner, as the
kit has one set of extraction rules. The known limits of the README apply.
