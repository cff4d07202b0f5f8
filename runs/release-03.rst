.. ============================================================================
.. release-03.rst : release 1.2 of both levels and the hand-off
.. ============================================================================

==========================
Release 03: Release 1.2
==========================

1 Runs
======

Release 1.2 builds both levels from the RTL that holds the counter clear of
Release 1.1, by the ordinary flow with the grid and clock cell fixes of
record IR 01 and the hold budget at the tile's PE return valid inputs (trial
t5 of that record). The runs were made in a clean clone with the project's
shared folder beside it and an empty build folder, on 14 threads, with an
empty home folder, in the following order:

1. ``make signoff THREADS=14`` at acf8f9b (runs tile-25-signoff and
   top-17-signoff) built both levels, signed them off with ``--record``
   (SIGNOFF PASS at both) and ran the project's checks, in 64 minutes. Flat
   timing passed. The floorplan check failed on the top's chain 64 (655 of
   768 flops traced, 113 scan flops on no chain): its own trace did not pass
   the CKINVDC cell that the placement repair had put before the scan input
   of ``u_act_pipe.west_data[166]``, which the flow's chain check and the
   scan shift had passed. The check was mended at 4a9e87c, and read
   5,425 of 5,425 on the same DEF. The figures went into
   ``runs/signoff.csv`` at 7c859d0.
2. ``make release THREADS=14`` at 7c859d0 (runs tile-26-release and
   top-18-release) found every stage up to date, signed both levels off
   under the release bars, ran every project check again and checked the
   final DEF files against ``eco/start.sha256``, in 60 minutes.
3. ``make handoff THREADS=4`` and ``make handoff-fault`` at 7c859d0 built
   and read back the hand-off.

Before these, ``make signoff`` at 2ba2d28 and fab2ed0 and ``make release``
at d21358e (runs tile-21-signoff to top-15-release) built the layouts
without the valid inputs' hold budget. Both levels signed off, and the
release ended in FAIL on flat timing (hold -4.94 ps at FF). Their figures
stand in the last column but one of Section 3. Record Release 04 gives
the second build of Release 1.2, whose top replaced this one.

2 Verdicts
==========

The verdict lines of the release run were::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sgx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sgx_top: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING PASS func ss
    FLAT TIMING PASS func ff
    FLAT TIMING PASS shift ss
    FLAT TIMING PASS shift ff
    worst drop 0.843% against 1.6%: PASS
    make signoff --release: PASS
    sgx_tile/final.def: OK
    sgx_top/final.def: OK
    make release: PASS

The project's checks in the same run gave the following: flat timing
passed in both modes at both corners, with setup +28.61 ps at SS on
``pe_ret_valid[15]`` into tile 0 and hold +4.32 ps at FF on
``pe_ret_valid[127]`` into tile 7; the level figures, the floorplan check,
the scan shift through all 8 + 72 chains, the four-state reset check of
both levels, the IR alignment at five bump maps (worst 0.843% against
1.6%), the drop maps, the bench with its bound checkers (20 of 20 runs) and
the pin check against Release 1.1 passed. The hand-off gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

Its drop summary gives the sums at 1.25 times the virus power rail by rail:
1.25 x (0.169% + 0.843%) = 1.264% for VDD and 1.25 x (0.185% + 0.824%) =
1.261% for VSS, against 3%. The manifest names commit 7c859d0. ``make
handoff-fault`` showed the read-back failing without the tile's LEF
(``HANDOFF READBACK FAIL sgx_top: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-25-signoff and
top-17-signoff, which the release's record check compared. They are given
against Release 1.1 and the first release runs of Release 1.2 in the
following table, with the goal of each. Latency and skew are the level
figures of the release run, the hold delay cells ``make census`` on its
layouts, the drop points and the tile's clock power
``scripts/drop_points.py`` on its sign-off runs.

=======================================  ======================  ======================  ======================  ===========
Figure                                   Release 1.1             1.2 at d21358e          Release 1.2             Goal met
=======================================  ======================  ======================  ======================  ===========
Tile drop VDD, VSS                       0.284%, 0.302%          0.169%, 0.184%          0.169%, 0.185%          yes
Tile worst point, gap to other cells     clock cells             clock cells, VDD        clock cells, VDD        VDD yes,
                                                                 +0.002 pp, VSS          +0.002 pp, VSS          VSS no
                                                                 +0.015 pp               +0.015 pp
Top drop, worst of five maps, VDD, VSS   0.925%, 1.100%          0.842%, 0.822%          0.843%, 0.824%          yes
Top worst point at every map             clock buffers           tile feed points        tile feed points        yes
Sum at 1.25 times the virus, VDD, VSS    1.51%, 1.75%            1.26%, 1.26%            1.26%, 1.26%            -
Tile setup SS, hold SS, hold FF          +75.7, +12.0, +7.4 ps   +68.3, +26.0, +8.0 ps   +64.6, +25.2, +9.4 ps   setup no
Top setup SS, hold SS, hold FF           +25.3, +27.9, +2.7 ps   +28.2, +15.6, +3.2 ps   +13.7, +27.0, +10.1 ps  setup, hold
                                                                                                                 SS no
Top hold FF against +5 ps                +2.7 ps                 +3.2 ps                 +10.1 ps                see text
Flat setup SS, hold FF                   +26.68, +10.05 ps       +46.13, -4.94 ps        +28.61, +4.32 ps        hold no
Mean latency at SS, tile, top            156.5, 358.4 ps         153.3, 396.1 ps         154.1, 372.6 ps         top no
Skew at SS, tile, top                    22.6, 38.4 ps           22.3, 42.0 ps           23.8, 44.8 ps           no
Hold delay cells in all                  14,701                  13,447                  14,312                  yes
SLVT share, tile, top                    1.74%, 3.45%            1.52%, 4.39%            1.69%, 3.42%            yes
Power at the virus, tile, top            16.99, 150.86 mW        16.80, 149.56 mW        16.81, 149.50 mW        yes
Tile clock power                         5.31 mW                 5.06 mW                 5.07 mW                 -
=======================================  ======================  ======================  ======================  ===========

The flat figures of Release 1.1 came from the flow's own parasitics, those
of Release 1.2 from the sign-off runs'. The top's worst points at the
nominal map and at each of the four moved maps are tile feed points on both
rails; no clock buffer or gate is among them. In the tile, the worst VDD
point is ``clkbuf_leaf_27_clk`` (0.1689%, against 0.1669% for the worst
other cell) and the worst VSS point ``clkbuf_leaf_53_clk`` (0.1847%,
against 0.1699%). The top's hold at FF reaches +10.1 ps through the tile's
hold budget at its valid inputs and the delay cells that the tile's and the
top's hold repairs put behind it, not through the extraction gap on the
clock nets that the goal names. The top's setup is set by one path,
``pe_ret_valid[15]`` into tile 0, behind a delay cell of the top's hold
repair (record IR 01); the next keeps +28.1 ps.

4 Open and Not Checked
======================

The flat hold at FF against Release 1.1, the top's setup and its hold at SS
against Release 1.1, the way the top's hold at FF was met, the tile's setup
and skew against Release 1.1, the top's latency and skew, and the tile's
VSS gap stand open in ``signoff/pending``, with the attempts of record
IR 01. The runs of the counter clear are extra benches, which do not count
at a release. The drc check ran on 36 of 117 windows in the tile and 303 of
1,512 at the top, and ASAP7 has no LVS deck. The known limits of the README
apply.
