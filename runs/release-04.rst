.. ============================================================================
.. release-04.rst : second build of release 1.2 and its hand-off
.. ============================================================================

=====================================
Release 04: Release 1.2, Second Build
=====================================

1 Runs
======

The second build of Release 1.2 keeps the tile of record Release 03 and
changes the top's route stage alone (record IR 01, Section 3, Setup behind
the top's hold cells). After the hold repair, each end under 30 ps of hold
at SS gets one delay cell, and after the route the layout is extracted again
and the repair's delay cells on ends under 30 ps of setup are made smaller.
The runs were made in a clean clone with the project's shared folder beside
it and an empty build folder, on 11 threads, in the following order:

1. ``make signoff THREADS=11`` at f48ede1 (runs tile-27-signoff and
   top-19-signoff) built both levels, signed them off with ``--record``
   (SIGNOFF PASS at both) and ran the project's checks, all passing, in 54
   minutes. Its final DEF files had the hashes in ``eco/start.sha256``
   (``sha256sum``). The figures went into ``runs/signoff.csv`` at
   7351bf4.
2. ``make release THREADS=11`` at 7351bf4 (runs tile-28-release and
   top-20-release) found every stage up to date, signed both levels off
   under the release bars, ran every project check again and checked the
   final DEF files against ``eco/start.sha256``, in 52 minutes.
3. ``make handoff THREADS=4`` and ``make handoff-fault`` at 7351bf4 built
   and read back the hand-off.

The tile's final DEF is byte-equal to that of record Release 03.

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
passed in both modes at both corners, with setup +47.45 ps at SS on
``pe_dst_ready[126]`` into tile 7 and hold +4.12 ps at FF on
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
1.261% for VSS, against 3%. The manifest names commit 7351bf4. ``make
handoff-fault`` showed the read-back failing without the tile's LEF
(``HANDOFF READBACK FAIL sgx_top: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-27-signoff and
top-19-signoff, which the release's record check compared. They are given
against Release 1.1 and the first build of Release 1.2 in the following
table, with the goal of each. Latency and skew are the level figures of the
release run, the hold delay cells ``make census`` on its layouts, and the
drop points ``scripts/drop_points.py`` on its sign-off runs.

=======================================  ======================  ======================  ======================  ===========
Figure                                   Release 1.1             Release 03              Release 04              Goal met
=======================================  ======================  ======================  ======================  ===========
Tile drop VDD, VSS                       0.284%, 0.302%          0.169%, 0.185%          0.169%, 0.185%          yes
Tile worst point, gap to other cells     clock cells             clock cells, VDD        clock cells, VDD        VDD yes,
                                                                 +0.002 pp, VSS          +0.002 pp, VSS          VSS no
                                                                 +0.015 pp               +0.015 pp
Top drop, worst of five maps, VDD, VSS   0.925%, 1.100%          0.843%, 0.824%          0.843%, 0.824%          yes
Top worst point at every map             clock buffers           tile feed points        tile feed points        yes
Sum at 1.25 times the virus, VDD, VSS    1.51%, 1.75%            1.26%, 1.26%            1.26%, 1.26%            -
Tile setup SS, hold SS, hold FF          +75.7, +12.0, +7.4 ps   +64.6, +25.2, +9.4 ps   +64.6, +25.2, +9.4 ps   setup no
Top setup SS, hold SS, hold FF           +25.3, +27.9, +2.7 ps   +13.7, +27.0, +10.1 ps  +32.6, +29.95,          yes
                                                                                         +10.2 ps
Top hold FF against +5 ps                +2.7 ps                 +10.1 ps                +10.2 ps                see text
Flat setup SS, hold FF                   +26.68, +10.05 ps       +28.61, +4.32 ps        +47.45, +4.12 ps        hold no
Mean latency at SS, tile, top            156.5, 358.4 ps         154.1, 372.6 ps         154.1, 372.6 ps         top no
Skew at SS, tile, top                    22.6, 38.4 ps           23.8, 44.8 ps           23.8, 44.8 ps           no
Hold delay cells in all                  14,701                  14,312                  14,325                  yes
SLVT share, tile, top                    1.74%, 3.45%            1.69%, 3.42%            1.69%, 3.41%            yes
Power at the virus, tile, top            16.99, 150.86 mW        16.81, 149.50 mW        16.81, 149.50 mW        yes
Tile clock power                         5.31 mW                 5.07 mW                 5.07 mW                 -
=======================================  ======================  ======================  ======================  ===========

The flat figures of Release 1.1 came from the flow's own parasitics, those
of Release 1.2 from the sign-off runs'. The top's worst points at the
nominal map and at each of the four moved maps are tile feed points on both
rails, as the drop maps ``runs/img/drop-1.2-*`` show. In the tile, the
worst VDD point is ``clkbuf_leaf_27_clk`` (0.1689%, against 0.1669% for the
worst other cell) and the worst VSS point ``clkbuf_leaf_53_clk`` (0.1847%,
against 0.1699%). The top's setup is set by ``pe_ret_valid[122]`` into tile
7. On the final wires the route stage's own extraction read the top's hold
at FF as +10.18 ps against sign-off's +10.21 ps, and the route stage's log
gave the three trimmed cells:

::

    hold trim: hold32074 HB2xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L, hold 89.91 ps at SS and 20.01 at FF, setup 33.07 ps at g_tile[0].u_tile/pe_ret_valid[15]
    hold trim: hold32038 HB3xp67_ASAP7_75t_L to HB2xp67_ASAP7_75t_L, hold 78.59 ps at SS and 24.51 at FF, setup 46.56 ps at g_tile[3].u_tile/pe_dst_ready[14]
    hold trim: hold32065 HB3xp67_ASAP7_75t_L to HB2xp67_ASAP7_75t_L, hold 104.58 ps at SS and 26.81 at FF, setup 46.97 ps at g_tile[0].u_tile/pe_ret_valid[0]

4 Open and Not Checked
======================

The flat hold at FF against Release 1.1, the way the top's hold at FF was
met, the tile's setup and skew against Release 1.1, the top's latency and
skew, and the tile's VSS gap stand open in ``signoff/pending``, with the
attempts of record IR 01. Flat hold at FF fell by 0.2 ps against record
Release 03 on a path whose cells did not change, which was not traced. The
runs of the counter clear are extra benches, which do not count at a
release. The drc check ran on 36 of 117 windows in the tile and 303 of
1,512 at the top, and ASAP7 has no LVS deck. The known limits of the README
apply.
