.. ============================================================================
.. release-05.rst : third build of release 1.2 and its hand-off
.. ============================================================================

====================================
Release 05: Release 1.2, Third Build
====================================

1 Runs
======

The third build of Release 1.2 adds four route steps to the flow of record
Release 04 (record IR 01, Release 1.2, third build). The tile's hold repair
runs in two passes, the first keeping 80 ps of setup, the tile's late clock
gates take their SLVT cells, and each register-to-register end under 11 ps
of hold at FF gets a delay cell. The top grows each PE pin's strip cell
ahead of its hold repair. The runs were made in a clean clone with the
project's shared folder beside it and an empty build folder, on 14 threads,
in the following order:

1. ``make signoff THREADS=14`` at b5e667e (runs tile-29-signoff and
   top-21-signoff) built both levels, signed them off with ``--record``
   (SIGNOFF PASS at both) and ran the project's checks, all passing, in 63
   minutes. Its final DEF files had the hashes in ``eco/start.sha256``.
   The figures went into ``runs/signoff.csv`` at 9c6d5e9.
2. ``make release THREADS=14`` at 9c6d5e9 (runs tile-30-release and
   top-22-release) found every stage up to date, signed both levels off
   under the release bars, ran every project check again and checked the
   final DEF files against ``eco/start.sha256``, in 52 minutes.
3. ``make handoff THREADS=4`` and ``make handoff-fault`` at 9c6d5e9 built
   and read back the hand-off.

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
passed in both modes at both corners, with setup +40.57 ps at SS on
``pe_dst_ready[126]`` into tile 7 and hold +8.62 ps at FF on
``act_in_data[105]`` into ``u_act_pipe.west_data[105]``; the level
figures, the floorplan check, the scan shift through all 8 + 72 chains,
the four-state reset check of both levels, the IR alignment at five bump
maps (worst 0.843% against 1.6%), the drop maps, the bench with its bound
checkers and the pin check against Release 1.1 passed. The hand-off gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

Its drop summary gives the sums at 1.25 times the virus power rail by rail:
1.25 x (0.169% + 0.843%) = 1.265% for VDD and 1.25 x (0.185% + 0.824%) =
1.261% for VSS, against 3%. The manifest names commit 9c6d5e9. ``make
handoff-fault`` showed the read-back failing without the tile's LEF
(``HANDOFF READBACK FAIL sgx_top: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-29-signoff and
top-21-signoff, which the release's record check compared. They are given
against Release 1.1 and the second build of Release 1.2 in the following
table, with the goal of each. Latency and skew are the level figures of the
release run, the hold delay cells ``make census`` on its layouts, and the
drop points ``scripts/drop_points.py`` on its sign-off runs.

=======================================  ======================  ======================  ======================  ===========
Figure                                   Release 1.1             Release 04              Release 05              Goal met
=======================================  ======================  ======================  ======================  ===========
Tile drop VDD, VSS                       0.284%, 0.302%          0.169%, 0.185%          0.169%, 0.185%          yes
Tile worst point, gap to other cells     clock cells             clock cells, VDD        clock cells, VDD        VDD yes,
                                                                 +0.002 pp, VSS          +0.002 pp, VSS          VSS no
                                                                 +0.015 pp               +0.015 pp
Top drop, worst of five maps, VDD, VSS   0.925%, 1.100%          0.843%, 0.824%          0.843%, 0.824%          yes
Top worst point at every map             clock buffers           tile feed points        tile feed points        yes
Sum at 1.25 times the virus, VDD, VSS    1.51%, 1.75%            1.26%, 1.26%            1.26%, 1.26%            -
Tile setup SS, hold SS, hold FF          +75.7, +12.0, +7.4 ps   +64.6, +25.2, +9.4 ps   +89.1, +25.2, +8.1 ps   yes
Top setup SS, hold SS, hold FF           +25.3, +27.9, +2.7 ps   +32.6, +29.95,          +30.3, +30.1, +10.2 ps  yes
                                                                 +10.2 ps
Top hold FF against +5 ps                +2.7 ps                 +10.2 ps                +10.2 ps                see text
Flat setup SS, hold FF                   +26.68, +10.05 ps       +47.45, +4.12 ps        +40.57, +8.62 ps        hold no
Mean latency at SS, tile, top            156.5, 358.4 ps         154.1, 372.6 ps         154.1, 390.0 ps         top no
Skew at SS, tile, top                    22.6, 38.4 ps           23.8, 44.8 ps           19.9, 30.4 ps           yes
Hold delay cells in all                  14,701                  14,325                  13,626                  yes
SLVT share, tile, top                    1.74%, 3.45%            1.69%, 3.41%            1.70%, 4.41%            yes
Power at the virus, tile, top            16.99, 150.86 mW        16.81, 149.50 mW        16.82, 149.93 mW        yes
Tile clock power                         5.31 mW                 5.07 mW                 5.07 mW                 -
=======================================  ======================  ======================  ======================  ===========

The flat figures of Release 1.1 came from the flow's own parasitics, those
of Release 1.2 from the sign-off runs'. The top's worst points at the
nominal map and at each of the four moved maps are tile feed points on both
rails, as the drop maps ``runs/img/drop-1.2-*`` show. In the tile, the
worst VDD point is ``clkbuf_leaf_27_clk`` (0.1689%, against 0.1669% for the
worst other cell) and the worst VSS point ``clkbuf_leaf_53_clk`` (0.1847%,
against 0.1699%). The top's setup is set by ``pe_dst_ready[126]`` into
tile 7, and the tile's hold at FF by ``bcast_coord[243]`` into
``u_beat_fifo.g_head[15].coord[3]``. The route stages' logs gave the new
steps' counts:

::

    late gate u_beat_fifo.g_entry\[0\].u_valid_gate.u_cell_part1 ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, latest register 23.3 ps after the earliest
    late gate u_beat_fifo.g_entry\[1\].u_valid_gate.u_cell_part1 ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, latest register 23.5 ps after the earliest
    late gate u_beat_fifo.g_entry\[2\].u_valid_gate.u_cell_part1 ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, latest register 22.3 ps after the earliest
    late gate u_beat_fifo.g_entry\[3\].u_valid_gate.u_cell_part1 ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, latest register 23.7 ps after the earliest
    late gates swapped: 4
    register pads: 58
    strip cells: 7680, grown 3564, left to the repair 0
    hold pads at SS: 38
    hold cell steps trimmed: 0

4 Open and Not Checked
======================

Flat hold at FF against Release 1.1, the way the top's hold at FF was met,
the top's latency, and the tile's VSS gap stand open in
``signoff/pending``, with the attempts of record IR 01. The ECO stage's new
first hold pass has not run, since no late change is pending. The tile's
hold at FF at sign-off depends on the reference register that sign-off
picks at FF, which the flow cannot see (record IR 01). The runs of the
counter clear are extra benches, which do not count at a release. The drc
check ran on a sample of windows in each level, and ASAP7 has no LVS deck.
The known limits of the README apply.
