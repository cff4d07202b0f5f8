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
record IR 01. The runs were made in a clean clone with the project's shared
folder beside it and an empty build folder, on 14 threads, in the following
order:

1. ``make signoff THREADS=14`` at 2ba2d28 (runs tile-21-signoff and
   top-13-signoff) built both levels, signed them off with ``--record`` and
   ran the project's checks. Its figures went into ``runs/signoff.csv`` at
   0082a99. Every check passed but flat timing, which then read the flow's
   own parasitics (hold -1.51 ps at FF).
2. ``make signoff THREADS=14`` at fab2ed0 (runs tile-22-signoff and
   top-14-signoff), in a new clone, after flat timing was given the sign-off
   runs' parasitics. It built the same layouts (their DEF files equal the
   hashes in ``eco/start.sha256``), gave the same figures, so the record did
   not change, and took 56 minutes, the flow under 4 of them. Every check
   passed but flat timing (hold -4.94 ps at FF).
3. ``make release THREADS=14`` at d21358e (runs tile-23-release and
   top-15-release) found every stage up to date and signed both levels off
   under the release bars in 46 minutes, then checked the final DEF files
   against ``eco/start.sha256``.
4. ``make handoff THREADS=4`` and ``make handoff-fault`` at d21358e built
   and read back the hand-off.

2 Verdicts
==========

The verdict lines of the release run were::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sgx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sgx_top: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING FAIL func ff: hold slack -4.94 ps
    FLAT TIMING FAIL shift ff: hold slack -4.94 ps
    flat-timing: FAIL
    worst drop 0.842% against 1.6%: PASS
    make signoff --release: FAIL
    sgx_tile/final.def: OK
    sgx_top/final.def: OK
    make release: FAIL

The project's checks in the same run gave the following: flat timing
passed at SS in both modes and failed at FF in both, with hold -4.94 ps on
``pe_ret_valid[4]`` into merge node 10 of tile 0; the level figures, the
floorplan check, the scan shift through all 8 + 72 chains, the four-state
reset check of both levels, the IR alignment at five bump maps (worst
0.842% against 1.6%), the drop maps, the bench with its bound checkers
(20 runs) and the pin check against Release 1.1 passed. The ECO start check
found both final DEF files equal to ``eco/start.sha256``. The hand-off
gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

Its drop summary gives the sums at 1.25 times the virus power rail by rail:
1.25 x (0.169% + 0.842%) = 1.264% for VDD and 1.25 x (0.184% + 0.822%) =
1.257% for VSS, against 3%. The manifest names commit d21358e. ``make
handoff-fault`` showed the read-back failing without the tile's LEF
(``HANDOFF READBACK FAIL sgx_top: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-22-signoff and
top-14-signoff, which the release's record check compared, and those of
runs tile-21-signoff and top-13-signoff. They are given against Release 1.1
in the following table, with the goal of each.

=======================================  ======================  ======================  ===========
Figure                                   Release 1.1             Release 1.2             Goal met
=======================================  ======================  ======================  ===========
Tile drop VDD, VSS                       0.284%, 0.302%          0.169%, 0.184%          yes
Tile worst point, gap to other cells     clock cells             clock cells, VDD        VDD yes,
                                                                 +0.002 pp, VSS          VSS no
                                                                 +0.015 pp
Top drop, worst of five maps, VDD, VSS   0.925%, 1.100%          0.842%, 0.822%          yes
Top worst point at every map             clock buffers           tile feed points        yes
Sum at 1.25 times the virus, VDD, VSS    1.51%, 1.75%            1.26%, 1.26%            -
Tile setup SS, hold SS, hold FF          +75.7, +12.0, +7.4 ps   +68.3, +26.0, +8.0 ps   setup no
Top setup SS, hold SS, hold FF           +25.3, +27.9, +2.7 ps   +28.2, +15.6, +3.2 ps   hold SS no
Top hold FF against +5 ps                +2.7 ps                 +3.2 ps                 no
Flat setup SS, hold FF                   +26.68, +10.05 ps       +46.13, -4.94 ps        hold no
Mean latency at SS, tile, top            156.5, 358.4 ps         153.3, 396.1 ps         top no
Skew at SS, tile, top                    22.6, 38.4 ps           22.3, 42.0 ps           top no
Hold delay cells in all                  14,701                  13,447                  yes
SLVT share, tile, top                    1.74%, 3.45%            1.52%, 4.39%            yes
Power at the virus, tile, top            16.99, 150.86 mW        16.80, 149.56 mW        yes
Tile clock power                         5.31 mW                 5.06 mW                 -
=======================================  ======================  ======================  ===========

The flat figures of Release 1.1 came from the flow's own parasitics; on
those, Release 1.2 reads setup +42.17 ps and hold -1.51 ps (run 1 above).
The hold delay cells are counted by ``make census`` on the layouts of run
1; the clock power by the sign-off run's power report, as in record IR 01.

4 Open and Not Checked
======================

The flat timing hold at FF, the top's hold at FF against +5 ps and at SS
against Release 1.1, the tile's setup against Release 1.1, the top's
latency and skew, and the tile's VSS gap stand open in ``signoff/pending``,
with the attempts of record IR 01. ``make release`` ends in FAIL because
flat timing fails; both levels' sign-off runs pass under the release bars.
After the release, trial t5 (commit bed8522, runs tile-24-signoff and
top-16-signoff) gave the tile's PE return valid inputs a hold budget 10 ps
early and met flat timing (+3.38 ps) and the top's +5 ps at FF (+10.1 ps),
but the top's setup repair cut a scan chain, and the trial was withdrawn at
e27697d; HEAD builds the release's layouts (record IR 01).
The runs of the counter clear are extra benches, which do not count at a
release. The drc check ran on 36 of 117 windows in the tile and 303 of
1,512 at the top, and ASAP7 has no LVS deck. The known limits of the README
apply.
